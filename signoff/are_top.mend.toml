# Galveston-ARE sign-off settings of every configuration built from the mended sources of release 1.8

# The fabric reset also enters the core domain, where its own synchronizer resets the core side of both
# crossings' handshakes.
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync_core.first_stage"]
modes = ["func"]
reason = "an outside pin, asynchronous at the block, into the core-side synchronizer of the fabric reset"
