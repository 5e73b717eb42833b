# The targets of a configuration that is laid out by a make of its own: the 1 GHz grade and the two derivatives
#
# $(eval $(call configuration_targets,NAME,PREFIX)) defines NAME-synth, NAME-place, NAME-layout, NAME-ci,
# NAME-signoff-ci, NAME-checks, NAME-cell-report, NAME-handoff, NAME-prepare, NAME-run and NAME-signoff from
# the configuration's own variables:
#   NAME_make              the make with the configuration's folders, design description and settings
#   PREFIX_SOURCES         the target that writes its sources (eco-src, sram128-src)
#   PREFIX_PINS            the floorplan DEF that its floorplan or floorplan check reads
#   PREFIX_CONFIG          its sign-off configuration
#   PREFIX_CI_SIGNOFF      the sign-off checks of its landing run, written to PREFIX_CI_OUT
#   PREFIX_CI_CHECKS       the own checks of its landing run after its flow
#   PREFIX_CHECKS          the own checks of its layout beside those of every layout (check-spares)
#   PREFIX_HANDOFF_LAYOUT  the target of the layout whose hand-off views it writes
#   PREFIX_HANDOFF_CHECKS  the checks of those views
#   PREFIX_RUN_FIRST       a target of NAME_make that its sign-off run reads, made first (may be empty)
#   PREFIX_SIGNOFF         the sign-off run's folder
#   PREFIX_THEN            a target that its whole sign-off makes after its own run (may be empty)
# NAME-prepare makes the layout and its own checks, NAME-run the sign-off run and the cell report, and
# NAME-signoff both and then PREFIX_THEN; each step runs even when one before it misses, and a miss fails the
# target.

define configuration_targets
.PHONY: $(1)-synth $(1)-place $(1)-layout $(1)-ci $(1)-signoff-ci $(1)-checks $(1)-cell-report $(1)-handoff \
  $(1)-prepare $(1)-run $(1)-signoff

$(1)-synth: $$($(2)_SOURCES)
	$$($(1)_make) flow-synth

# Placement and its timing by class of path, where the configuration is judged before routing
$(1)-place: $$($(2)_SOURCES) $$($(2)_PINS)
	$$($(1)_make) flow-detail flow-timing flow-check

$(1)-layout: $$($(2)_SOURCES) $$($(2)_PINS)
	$$($(1)_make) flow-layout

# Landing checks: sign-off's early checks of the sources, the flow through global placement with its
# equivalence proof, the early sign-off and the floorplan check, then the configuration's own checks
$(1)-ci: $(1)-signoff-ci $$($(2)_PINS)
	$$($(1)_make) flow-ci $$($(2)_CI_CHECKS)

$(1)-signoff-ci: $$($(2)_SOURCES)
	signoff run $$($(2)_CONFIG) --only $$($(2)_CI_SIGNOFF) --out $$($(2)_CI_OUT)

$(1)-checks: $(1)-layout
	$$($(1)_make) -k checks $$($(2)_CHECKS)

$(1)-cell-report: $(1)-layout
	$$($(1)_make) cell-report

$(1)-handoff: $$($(2)_HANDOFF_LAYOUT) $$(RELEASE_LEF)
	$$($(1)_make) -k handoff-views $$($(2)_HANDOFF_CHECKS)

$(1)-prepare:
	status=0; \
	$$(MAKE) $(1)-layout || status=1; \
	$$(MAKE) -k $(1)-checks || status=1; \
	exit $$$$status

$(1)-run:
	status=0; \
	$$(if $$($(2)_RUN_FIRST),$$($(1)_make) $$($(2)_RUN_FIRST) || status=1;) \
	signoff run $$($(2)_CONFIG) $$(SIGNOFF_FLAGS) --out $$($(2)_SIGNOFF) || status=1; \
	$$(MAKE) $(1)-cell-report || status=1; \
	exit $$$$status

$(1)-signoff:
	status=0; \
	$$(MAKE) $(1)-prepare || status=1; \
	$$(MAKE) $(1)-run || status=1; \
	$$(if $$($(2)_THEN),$$(MAKE) $$($(2)_THEN) || status=1;) \
	exit $$$$status
endef
