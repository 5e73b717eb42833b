Configurations
==============

``are_top`` is built and signed off in five configurations: release 1.1's
layout at 850 MHz, and the four that are delivered, all laid out anew from
the mended sources of release 1.8 (the 256x128 derivative's again in
release 1.9): the 850 MHz block, the 1 GHz grade with
spare cells, and two derivatives at 850 MHz, one whose ingress buffers are
256x128 SRAMs and one in a narrower outline. This page says where each
one's files are, how its layout differs from release 1.1's and what ``make
ci`` and ``make signoff`` run. The figures are in the README's table of
targets, and each configuration's run record gives every attempt and its
cause.

Sources
-------

Every delivered configuration is built from a copy of the sources that make
patches under ``build/``:

- ``make eco-src`` copies release 1.1's RTL, bench, model and test cases
  (``rtl/``, ``tb/``, ``model/``, ``tests/cases``) to ``build/eco1/src`` and
  applies ECO 1's patches (``eco/``: saturating ``ABORTS`` and ``LATE``) and
  then the mend's (``mend/``: held rows, ``CLEAR`` and the crossings'
  resets) and the second mend's (``mend/rtl2.patch`` and
  ``mend/tb2.patch``: the crossings' checks at a fabric reset, and the
  bench's tests of a cleared child's rule and of fabric resets with a fast
  fabric clock). ``eco/design.json`` describes that copy.
- ``make eco2-src`` copies that copy to ``build/eco2/src`` and applies ECO
  2's patches (``eco2/``: a ``TIMEOUT`` of 1 acts as 2 in the 1 GHz grade)
  and ``mend/eco2_tb.patch``. ``eco2/design.json`` describes it, with the
  core clock at 1.0 ns.
- ``make sram128-src`` copies ECO 1's copy to ``build/sram128/src`` and
  applies the derivative's wrapper patch.

``MEND_FAULT=mend/fault_held.patch`` (or ``fault_clear.patch``,
``fault_cross.patch``, ``fault_checks.patch``) takes one of the mends'
fixes out of ECO 1's copy again, for the sign-off's planted faults. The
mends' records are ``runs/mend.rst`` and ``runs/rejoin.rst``; the second
mend changes no netlist, so the layouts are release 1.9's.

Release 1.1 at 850 MHz
----------------------

- ``design.json`` is the design description of release 1.1, whose RTL is
  under ``rtl/`` and whose bench is under ``tb/``.
  ``signoff/are_top.toml`` signs off release 1.1's layout, whose floorplan
  gives every other configuration its pins. It includes the locked limits
  (``signoff/are_top.limits.toml``), the settings that every configuration
  shares (``signoff/are_top.common.toml``), release 1.1's modes, macro power
  and goals (``signoff/are_top.850mhz.toml``) and the feed points of the
  306.18 um outline (``signoff/are_top.feeds.toml``).
- The flow's settings are ``flow/settings.tcl`` and its stages the other
  scripts of ``flow/``; ``make flow-layout`` builds the layout under
  ``build/flow``.
- ECO 1's layout stage on this layout (``flow/eco1.tcl``,
  ``signoff/are_top_eco1.toml``, ``runs/eco-1.rst``) made release 1.2 up
  to release 1.7 (commit 477d58d) and is no longer built.

The 850 MHz block
-----------------

.. figure:: images/are_top.png
   :width: 100%

   Routed ``are_top-base2`` of release 1.11 (run y4's layout, which the
   release run r12 built again byte for byte), 306 x 204 um: the
   eight ingress SRAMs in two quads with their channels, the output SRAMs
   at the north of the center column, the pass-through columns at the west
   and east edges with the hop's repeater columns between them, and the
   clock trunk on M6 (cyan) and M7 (pink).

- ``are_top-base2`` lays out ECO 1's copy with the mend at 850 MHz with
  release 1.1's settings, and takes every pin from release 1.1's floorplan.
  It has no spare cells, as release 1.2 had none.
- From release 1.11 its flow ends with the clock slew mend
  (``flow/clock_mend.tcl``, set by ``CLOCK_MEND=1`` in its make): after the
  ECO round, each clock net that reaches a pin over 40 ps at SS, on the
  parasitics that price the vias as sign-off's extraction does, is routed
  again under double width and spacing on M6 and M7. It reroutes one net,
  ``core_clk_trunk_2_net``, and moves no cell (``runs/clock-slew.rst``).
- ``signoff/are_top_base2.toml`` signs it off with release 1.1's includes
  and ``signoff/are_top.mend.toml``, which every mended configuration
  includes (the reset crossing of ``fab_rst_n`` into the core), and plants
  four faults of the two mends.
- ``make base2-layout`` builds it under ``build/base2``, and ``make
  handoff-release`` (the same as ``make base2-handoff``) writes its views
  into ``build/handoff`` and compares its abstract with release 1.1's
  outside the obstructions (see the integration notes).

The 1 GHz grade
---------------

.. figure:: images/are_top_1ghz_spares.png
   :width: 100%

   Routed 1 GHz grade of release 1.8 (run b1's layout, as run b2's) in
   release 1.1's outline,
   pins and M9 straps, with its spare cells marked (``make
   picture-spares``).

- ``eco2/design.json`` is the grade's design description: ECO 2's copy
  (ECO 1, ECO 2's change and the mend), the core clock at 1.0 ns and the
  bench at ``+period_ns=1.0``, with the crossing run at a fabric ratio of 7
  in place of 4 and ECO 2's ``timeout_one`` run in place of the second
  random seed.
- ``signoff/are_top_1ghz.toml`` is its sign-off configuration. It includes
  the grade's locked limits and the settings that every configuration
  shares, and has its own modes (the functional constraints take the period
  from ``CORE_PERIOD``), macro power at 1 GHz and goals
  (``signoff/are_top.1ghz.toml``).
- ``flow/grade_1ghz.tcl`` holds the settings in which the grade's layout
  differs from release 1.1's: the whole setup repair after placement with
  x3 and x4 flops kept out, the trunk balance at 30 ps, a repeater ahead of
  a macro clock buffer that stands far from its gate, and a hold pad at
  each register pin that an input port reaches. The floorplan takes every
  pin from release 1.1's floorplan.
- The stage ``flow/spares.tcl`` puts the spare cells into the base after
  global placement, with the kit, tie cells, grid and reach of
  ``flow/spare_kit.tcl``, which the grade and both derivatives source, and
  ``make check-spares`` (part of the own checks of every base with spares)
  reports them by kind and fails on a missing kind or a register farther
  than 25 um from a free spare of each kind.
- ``make grade-layout`` builds it under ``build/grade1ghz``, ``make
  grade-place`` stops after placement with its timing by class, and ``make
  grade-handoff`` writes its views into ``build/handoff_1ghz`` and compares
  its abstract with the 850 MHz block's. The run record
  (``runs/grade-1ghz.rst``) gives every trial and its cause.
- ECO 2's metal-only stage on the grade's routed base (``flow/eco2.tcl``,
  ``signoff/are_top_1ghz_eco2.toml``, ``runs/eco-2.rst``) made the grade's
  delivered layout from release 1.4 up to release 1.7 (commit 477d58d) and
  is no longer built. On the mended base it stopped at once (``runs/mend.rst``).

The derivative with 256x128 ingress SRAMs
-----------------------------------------

.. figure:: images/are_top_sram128.png
   :width: 100%

   Routed ``are_top_sram128`` of release 1.9 (run b3's layout, as the
   working tree's run x5), release 1.1's
   outline: sixteen 256x128 halves, each child's two facing a channel of
   their own, a quad's two columns back to back across the seam that holds
   the hop's repeaters, and the output SRAMs and center column as in the
   850 MHz block.

- ``sram128/`` holds the derivative's design description, which names the
  one macro kind ``fakeram_256x128``, and its RTL patch, which splits the
  ingress wrapper ``are_sram_in`` into ``u_macro_low`` (bits 127:0) and
  ``u_macro_high`` (bits 255:128) on one clock, enable, address and write.
  ``make sram128-src`` applies it to a copy of ECO 1's patched sources with
  the mend under ``build/sram128/src``. The bench is that copy's, with the
  kit's 256x128 model. The patch ``sram128/fault_swapped_halves.patch``,
  applied after it, swaps the halves' write data for the configuration's
  planted fault.
- ``signoff/are_top_sram128.toml`` is its sign-off configuration. It
  includes the derivative's locked limits (release 1.1's) and the settings
  that every configuration shares, and has release 1.1's modes, its own
  macro power and the derivative's goals.
- ``flow/grade_sram128.tcl`` holds the settings in which its layout differs
  from release 1.1's: the floorplan of the halves (a channel of 10.8 um per
  quad column, a seam of 6.48 um between a quad's columns for the
  pass-through hop's repeaters), the clock tree's ``fab_clk`` root and
  level, a macro gate that placement left beyond 45 um of its halves moved
  to the middle of their clock pins (``macro_gate_to_pins``, from release
  1.9 on; release 1.5 to 1.8 put a repeater ahead of such a gate's buffers),
  an ICGx5 for each macro gate, and the spare kit of ``flow/spare_kit.tcl``, whose stage here
  counts a register left on a macro at the halo's edge. The floorplan takes
  every pin from release 1.1's floorplan.
- ``make sram128-layout`` builds it under ``build/sram128``, ``make
  sram128-place`` stops after placement with its timing by class, and
  ``make sram128-handoff`` writes its views into ``build/handoff_sram128``
  and compares its abstract with the 850 MHz block's. The run record
  (``runs/sram128.rst``) gives every run and its cause.

The derivative in a narrower outline
------------------------------------

.. figure:: images/are_top_narrow.png
   :width: 100%

   Routed ``are_top_narrow`` of release 1.8 (run b1's layout, as run b2's),
   276 x 204 um: the
   850 MHz block's quads and pass-through columns, and a center column
   30.7 um narrower with the output SRAMs at its north end.

- The derivative's sources and design description are ECO 1's copy with the
  mend (``make eco-src``, ``eco/design.json``), so its RTL, bench, coverage
  and mutants are the 850 MHz block's.
- ``signoff/are_top_narrow.toml`` is its sign-off configuration. It
  includes the derivative's locked limits (release 1.1's with the outline
  goal of at most 56,247.7 um2) and the settings that every configuration
  shares, and has release 1.1's modes and macro power, its own feed points
  on its 11 M9 straps of each rail, and the derivative's goals. Its planted
  fault moves ``pass_in[300]`` of its abstract up by two M6 tracks, which
  the abutment check against the 850 MHz block's abstract must find.
- ``flow/grade_narrow.tcl`` holds the settings in which its layout differs
  from release 1.1's: the core, the widest whole number of sites whose die
  fits 275.56 um, the clock tree's macro gates beside their macros' pins,
  the trunk balance at 30 ps and repeaters on trunk branches over 80 um, and
  the spare kit of ``flow/spare_kit.tcl``. Its pins are placed as release
  1.1's were, and the floorplan check compares its pass-through pins with
  release 1.1's floorplan.
- ``make narrow-layout`` builds it under ``build/narrow``, ``make
  narrow-place`` stops after placement with its timing by class, and ``make
  narrow-handoff`` writes its views into ``build/handoff_narrow`` and checks
  the abutment of two copies and of a row of the 850 MHz block, the
  derivative and the 850 MHz block. The run record (``runs/narrow.rst``) gives every run and its
  cause.

The make targets of the 850 MHz block, the grade and the two derivatives come from one pattern
(``make/configuration.mk``), so that each has the same targets under its
own prefix.

What make ci runs
-----------------

``make ci``, the test command that CI runs on every landing, runs two groups
at a time:

- release 1.1: the reference model's self-test, the sign-off command's
  checks of the design description, the testbench, its coverage and its
  mutants, the flow through detailed placement with the equivalence check
  of the placed netlist against the RTL, the early sign-off run on the
  placed design, the floorplan check and the own checks that fit the placed
  design (the SLVT check's fault also runs the floorplan check on its
  swapped layout, which must fail on the SLVT share alone),
- the patched model's tests on ECO 1's and ECO 2's copies,
- for the 850 MHz block, the grade and the 256x128 derivative: the lock,
  design, bench, coverage and mutants of their sources, the flow through
  detailed placement with the equivalence check of that netlist, the early
  sign-off and the floorplan check, with the spare check of the placed base
  and its fault for the grade and the spare check for the derivative,
- for the narrow derivative: its lock and design checks and the same flow
  and checks, since its bench, coverage and mutants are the 850 MHz
  block's.

What make signoff runs
----------------------

``make signoff`` rebuilds release 1.1 from a clean checkout to GDS and runs
its own checks (clock transition, skew, hold margin, trunk layers, SLVT
share, floorplan, scan shift through every chain, four-state reset), its
whole sign-off and the cell report (``make cell-report``, which fails above
60,000 placed cells), then the 850 MHz block from synthesis to GDS with the
same own checks, whole sign-off (the mend's planted faults among them) and
cell report, and its hand-off views. Beside that chain it builds the 1 GHz
grade with its spare cells from synthesis to GDS and runs its own checks
(the spare check among them), its whole sign-off and its cell report (which
fails above 66,000). Beside both it builds the two derivatives from
synthesis to GDS and runs their own checks (the spare check among them).
When both chains have ended, the derivatives' whole sign-offs and cell
reports (which fail above 61,500) run beside the grade's hand-off views,
whose abstract is compared with the 850 MHz block's, since a third sign-off
run beside two others ran out of the machine's 47 GB. The narrow
derivative's abstract is written ahead of its sign-off run, whose planted
fault moves one of its pins. The derivatives' hand-off views come last, the
256x128 one's compared with the 850 MHz block's abstract and the narrow
one's abutted with it. Every step runs even when one misses, and a miss
fails the target. ``SIGNOFF_FLAGS=--record`` writes the runs' figures to
``runs/signoff.csv``, and ``SIGNOFF_FLAGS=--release`` applies the release
bars.

``make handoff`` writes the views of the 850 MHz block for the switch top
into ``build/handoff``, those of the 1 GHz grade into
``build/handoff_1ghz`` and those of the derivatives into
``build/handoff_sram128`` and ``build/handoff_narrow``, and runs the
pass-through latency and abutment checks on each, the comparison of the
850 MHz block's abstract with release 1.1's and those of the grade's and
the 256x128 derivative's with the 850 MHz block's, and the abutment of a
row of the 850 MHz block, the narrow derivative and the 850 MHz block (see
:doc:`integration`).
