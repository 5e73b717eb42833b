# Formal proofs of drawn mutants that change no output (outside CI)

PROOF_BUILD := $(BUILD)/proofs

.PHONY: proofs proofs-broken position-guard position-guard-broken

proofs: position-guard
proofs-broken: position-guard-broken

# Position-32 guard of the ingress's "row ahead" compare (rtl/are_ingress.sv:155)
POSITION_GUARD_SOURCES := rtl/are_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/are_sync.sv \
	rtl/are_cdc_config.sv rtl/are_slot_order.sv rtl/are_tracker.sv rtl/are_ingress.sv \
	proofs/position_guard.sv proofs/position_guard.sby
POSITION_GUARD_MUTANT := s/~position\[s\]\[5\] & (row_index > /1'b1 \& (row_index > /
POSITION_GUARD_BROKEN := s/~position\[s\]\[5\] & (row_index > /1'b0 \& (row_index > /
TRACKER_BROKEN := /end else if (position_u\[5\]) begin/{n;s/position_q <= 6'd0;/position_q <= position_u;/}

# $(call position_guard,FOLDER,INGRESS_EDIT,TRACKER_EDIT): copies the sources, writes the mutated ingress and
# runs both tasks. Each edit must change exactly the lines that it names, or the recipe stops.
define position_guard
	rm -rf $(1) && mkdir -p $(1)
	cp $(POSITION_GUARD_SOURCES) $(1)/
	sed -e 's/^module are_ingress (/module are_ingress_mutant (/' -e "$(2)" rtl/are_ingress.sv > $(1)/are_ingress_mutant.sv
	test "$$(diff rtl/are_ingress.sv $(1)/are_ingress_mutant.sv | grep -c '^>')" = 2
	$(if $(3),sed -i -e "$(3)" $(1)/are_tracker.sv && test "$$(diff rtl/are_tracker.sv $(1)/are_tracker.sv | grep -c '^>')" = 1)
	cd $(1) && sby -f position_guard.sby miter judging > sby.log 2>&1 || true
	tail -n 4 $(1)/position_guard_miter/logfile.txt $(1)/position_guard_judging/logfile.txt
endef

position-guard:
	$(call position_guard,$(PROOF_BUILD)/position_guard,$(POSITION_GUARD_MUTANT),)
	grep -qx 'PASS' <(cut -d' ' -f1 $(PROOF_BUILD)/position_guard/position_guard_miter/status)
	grep -qx 'PASS' <(cut -d' ' -f1 $(PROOF_BUILD)/position_guard/position_guard_judging/status)

# Both tasks must find a counterexample. The guard held at 0 loses case 10, and a tracker that keeps position 32
# through an abort leaves the child there when the slot returns to IDLE.
position-guard-broken:
	$(call position_guard,$(PROOF_BUILD)/position_guard_broken,$(POSITION_GUARD_BROKEN),$(TRACKER_BROKEN))
	grep -qx 'FAIL' <(cut -d' ' -f1 $(PROOF_BUILD)/position_guard_broken/position_guard_miter/status)
	grep -qx 'FAIL' <(cut -d' ' -f1 $(PROOF_BUILD)/position_guard_broken/position_guard_judging/status)
