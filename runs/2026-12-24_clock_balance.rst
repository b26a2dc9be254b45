.. ============================================================================
.. 2026-12-24_clock_balance.rst   Clock balance in the ECO stage
.. ============================================================================

=====================================================================
Runs top-eco-2, top-eco-3, port-rebuild-2 and release-2
=====================================================================

1 What was run
==============

* Run top-eco-2 (trial): the ECO stage of commit 12ece08, one pass with the
  new clock step (flow/dirchk_top/eco_clock.tcl), on the routed database of
  run release-1, then the final report and the GDS. Measured with
  ``signoff run signoff/dirchk_top.toml --only slack,clocks,electrical``
  (its clocks check was cut short, since the next run emptied the layout
  folder), ``make check-clocks-top`` and ``make check-flat-timing``.
* Run top-eco-3: the ECO stage of commits 0dc9ba7 and 04c72b9, two passes,
  on the same routed database. The stage's second pass stopped with EST-0104
  at commit 0dc9ba7; its fix (04c72b9) was tried by running the second pass
  by hand with the stage's own command, followed by the final report and
  the GDS with the flow's own targets. Measured with ``signoff run
  signoff/dirchk_top.toml --only slack,clocks,electrical`` (out folder
  build/signoff_eco3), ``make -k checks TOP_SIGNOFF_RUN=build/signoff_eco3``
  and ``make handoff`` (run handoff-2).
* An interrupted trial of commit 12ece08 deleted the tree stage's stamp of
  the top. It was written again with ``make top-cts TOP_ORFS=true`` once
  cts_post.tcl was back to its bytes of run release-1; ``make top-route
  TOP_ORFS=false`` then found the routing stage up to date, so the stamp
  holds the same hash as before.
* Run port-rebuild-2: a clean clone of commit cab034f with an empty build
  folder, ``make port-gds top-port-views``. The partition's router ended
  with no violation and checksum 93e861215e70, the same routed database as
  runs port-routed, port-signoff-6 and port-release-1.
* Run release-2: see section 5.

2 Changes
=========

.. table:: Changes and their reasons

   ========= ==================================================================
   commit    change
   ========= ==================================================================
   12ece08   Clock step in the ECO stage: split of a leaf net with a clock
             pin over 60 ps of slew at SS, core_clk balance to one target on
             the extracted arrivals, SRAM pins 42 ps ahead, scan_clk pins
             following their core_clk pins (Top Floorplan, section 8.1).
   0dc9ba7   ECO stage in two passes; SRAM lead target 50 ps.
   e767c4f   cts_post.tcl back to its form of run release-1, so that the
             tree and routing stages keep their inputs.
   04c72b9   Both ECO passes read the estimates and the extracted
             parasitics again after the incremental router starts (EST-0104
             in the second pass without it).
   71be95e   Pending rows for run top-eco-3.
   ========= ==================================================================

3 Results
=========

.. table:: Top before and after the clock step

   ============================== ================ ================ ================
   figure                         top-eco-1        top-eco-2        top-eco-3
   ============================== ================ ================ ================
   func setup SS                  +5.0 ps          -9.1 ps (1)      +5.5 ps
   func setup TT / FF             +212.7 / +321.6  not recorded     +216.8 / +326.0
   func hold without link inputs  +25.1 / +14.7 /  not recorded     +25.3 / +14.1 /
   SS / TT / FF                   +8.1 ps                           +7.1 ps
   shift hold SS / TT / FF        +25.1 / +14.7 /  -7.5 ps at FF    +23.9 / +14.1 /
                                  +8.1 ps          (37)             +7.1 ps
   link inputs, func hold SS      -215.3 ps        -215.4 ps        -215.3 ps
   clock slew TT                  82.7 ps          not measured     under 60 ps
   electrical                     pass             pass             pass
   core_clk skew SS / FF (own)    123.1 / 95.4 ps  63.3 / 62.1 ps   69.9 / 61.8 ps
   core_clk insertion SS (own)    537.5 ps         562.9 ps         562.3 ps
   fab_clk against core_clk SS    88.3 ps          22.8 ps          42.4 ps
   SRAM leads SS                  25.0 to 88.2 ps  32.9 to 48.9 ps  38.8 to 56.1 ps
   SRAM leads FF                  10.1 to 51.9 ps  12.7 to 41.9 ps  17.5 to 41.8 ps
   flat func setup SS             -0.5 ps          -18.5 ps         -18.5 ps
   flat func hold SS / TT / FF    +21.2 / +13.0 /  +13.3 at SS      +21.2 / +13.0 /
                                  +4.2 ps                           +3.6 ps
   flat shift hold SS / TT / FF   +20.8 / -4.9 /   not recorded     +7.2 / +5.1 /
                                  -8.2 ps                           -7.0 ps
   flat core_clk skew SS          123.1 ps         71.0 ps          78.4 ps
   hold buffers, share            2,578, 4.51 %    not measured     3,397, 5.79 %
   SLVT share                     11.69 %          not measured     11.33 %
   cell area                      4,170.0 um2      not measured     4,276.2 um2
   ============================== ================ ================ ================

Sign-off figures except where the project's checks are named, with counts of
endpoints in brackets. Hold buffers and cell area from make
check-hold-share. Top-eco-2's flat figures are of the functional mode at SS
only, where the check was read before the next run replaced the layout.

The sign-off lines of run top-eco-3's partial run:

::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        33 of 36 items passed
         fail hold/func/SS: -0.21532 ns, lnk7_m2s_rec[16] to u_port7/m2s_rec[16];
              2008 of 12503 endpoints miss [open: tool: ...]
         fail hold/func/TT: -0.15691 ns ... [open: tool: ...]
         fail hold/func/FF: -0.12807 ns ... [open: tool: ...]
   FAIL  clocks       13 of 14 items passed
         fail pending/slew/*/TT: nothing fails under the pending row
              dirchk_top:clocks:slew/*/TT: remove the row

The clocks check fails only on the pending row that the run found empty;
the row was removed in commit 71be95e.

4 Classes
=========

.. table:: Cause, fix, before and after

   ============================ ======================================== ======================================== =====================
   class                        cause                                    fix                                      before -> after
   ============================ ======================================== ======================================== =====================
   core_clk skew                the tree stage balances on placement     clock step in the ECO stage on the       123.1 -> 69.9 ps SS
                                estimates; the routed tree reached the   extracted arrivals, a buffer at the
                                north strip 80 ps after the spine's      highest early branch (188 buffers)
                                south end
   clock slew TT                two leaf nets of bank 3's gated tree     the leaf net split in two halves, a      82.7 ps -> under
                                spread over up to 128 um                 BUFx12 at each half's centre             60 ps (row closed)
   fab_clk against core_clk     core registers 457 to 537 ps against     the balance puts the core registers at   88.3 -> 42.4 ps;
                                fab_clk at 535 to 543 ps                 fab_clk's arrival; the log SRAM keeps    registers within
                                                                         the SRAM lead                            21.4 ps
   setup and hold after the     1,637 nets rerouted after a repair on    second ECO pass on the first pass's      setup -8.9 -> +5.5
   clock step                   estimates                                extraction                               ps SS; shift hold
                                                                                                                  -7.5 -> +7.1 ps FF
   SRAM lead at FF              the lead is set at the slow corner       not fixed; target raised from 42 to      12.7 -> 17.5 ps
                                                                         50 ps                                    (28 wanted)
   flat setup, partition to     partition pins delayed in 25 ps steps,   not fixed                                -0.5 -> -18.5 ps SS
   partition                    spread 345.0 to 376.1 ps
   ============================ ======================================== ======================================== =====================

5 Release run release-2
========================

The release procedure ran in a clone of the repository whose build folder
began empty, in three steps, each stage built once:

1. ``make port-gds top-port-views`` at commit cab034f (run port-rebuild-2).
2. ``make top-gds`` at commit e767c4f; commit 04c72b9, which changes only
   eco.tcl, was pulled while the routing stage ran, before the ECO stage
   began.
3. ``make signoff PORT_SIGNOFF_ARGS=--release`` at commit 71be95e, whose
   stage inputs are those of the two steps above, so every stage was reused
   by its content stamp; then ``make handoff``.

The top's routed database of step 2 is byte for byte that of run release-1
(router checksum 0de774e1e4af, equal SHA-256 of 5_route.odb), and its final
netlist after the ECO stage is byte for byte that of run top-eco-3, so the
project's figures of run top-eco-3 hold for this layout too.

::

   SIGNOFF PASS dirchk_port: 28 passed; not applicable: frozen, macros,
                antenna, rebuilt, levels, faults
   SIGNOFF FAIL dirchk_top (not signed off): 27 passed; failed: levels;
                open: slack; not applicable: frozen, antenna, rebuilt,
                faults, record
         fail dirchk_port: no run of its own has judged this GDS

The top's check levels reads the partition's own report. With every stage
already built, ``make signoff`` started the top's run at the same moment as
the partition's, which empties its report folder first, so levels found no
report. ``signoff run signoff/dirchk_top.toml --only levels`` once the
partition's run had ended: PASS, 1 of 1. The target now starts the top's run
after the partition's has ended. The record check wrote 15 figures of the
top to runs/signoff.csv.

.. table:: Sign-off figures of run release-2

   ============================== ======================== ========================
   figure                         dirchk_port              dirchk_top
   ============================== ======================== ========================
   func setup SS / TT / FF        +13.6 ps at SS           +5.5 / +216.8 / +326.0 ps
   func hold SS / TT / FF         +8.6 / +9.6 / +4.2 ps    -215.3 / -156.9 /
                                                           -128.1 ps (link inputs,
                                                           tool row)
   shift setup SS                 +484.2 ps                +586.8 ps
   shift hold SS / TT / FF        +2.8 ps at FF            +23.9 / +14.1 / +7.1 ps
   clock slew at TT               pass                     35.5 ps
   static IR drop                 0.37 %                   0.84 % (5.9 mV)
   DRC, router markers            pass, 0                  0 violations, 0
   power (estimate)               8.58 mW                  80.50 mW
   placed cells                   27,164                   32,150
   cell area                      4,984.8 um2              4,276.2 um2
   utilization                    63.2 %                   74.5 % (SRAMs counted)
   mutants                        93.3 % / 95 %            86.7 % / 100 %
   ============================== ======================== ========================

The top's power estimate reads 80.50 mW, against 147.94 mW in run
top-eco-1; the difference was not traced.

``make -k checks`` in the release run failed on the clock_tree and
flat_timing rows alone, with the figures of run top-eco-3 (Checks, section
11.4): hold buffers 3,397 of the top's cells, 247.64 of 4,276.20 um2
(5.79 %), and 1,308 in the partition (1.91 %); SLVT 11.33 % and 9.95 %;
check-top-hold +25.3 / +14.1 / +7.1 ps; scan chains, latency and the
counter-read proof pass. ``make signoff`` took 54 minutes with every stage
reused and returned 2. ``make handoff`` then wrote the views of both levels
(run handoff-3); against run handoff-2 the GDS and SPEF files of both levels
differ and the other files are equal, which was not traced further.
