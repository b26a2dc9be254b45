.. ============================================================================
.. 2026-12-24_release.rst   Release run, partition release, top ECO
.. ============================================================================

=========================================================
Runs release-1, port-release-1 and top-eco-1
=========================================================

1 What was run
==============

Every build of this record began on an empty build folder on a new machine.

* Partition: port-gds from synthesis at commit e5afe4e (the partition's
  inputs are the same at every later commit of this record). The router
  ended with no violation and its checksum was 93e861215e70, the same routed
  database as runs port-routed and port-signoff-6.
* Run release-1: ``make signoff PORT_SIGNOFF_ARGS="--release --record"`` at
  commit c4a3072. The top was built from synthesis to GDS in 62 minutes at
  8 threads. The sign-off command refused the partition's run at once
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own``), so the target failed; the top's whole run with
  ``--record`` gave SIGNOFF FAIL. Its ``make checks`` step read the paths of
  the ECO stage, which had been merged into the checkout while the run went
  on, found no top database there, and measured nothing of the top.
* Run port-release-1: ``signoff run signoff/dirchk_port.toml -j 4
  --release`` at commit c4a3072, on the partition above.
* Run top-eco-1: ``make top-gds`` at commit 9b30a75 ran the new ECO stage on
  the routed database of run release-1, then the final report and the GDS;
  then ``signoff run signoff/dirchk_top.toml -j 8 --record`` and
  ``make -k checks`` at commit f43775e.

2 Changes before the runs
=========================

.. table:: Changes and their reasons

   ========= ==================================================================
   commit    change
   ========= ==================================================================
   7514b8e   M6 pitch of the top's grid a tenth of the partition pitch
             (5.724 um), with a VDD and VSS pair in the middle of each channel
             between partitions; at 5.4 um two channels had no M6 strap, and a
             repeater in a channel saw 2.86 % of static drop in run
             top-routed-5. Flow repair margins: setup 40 ps, slew 30 %,
             capacitance 20 %, scan_in minimum 50 ps below sign-off's (Top
             Floorplan, section 8). make signoff runs the partition's
             sign-off beside the top's flow.
   c4a3072   make signoff passes --record to both levels' runs.
   57fecc8   The release run gives the partition --release in place of
             --record.
   9b30a75   ECO stage top-eco on the routed database (Top Floorplan,
             section 8); the final report, the GDS, sign-off and the checks
             read its eco variant.
   f43775e   Pending rows for the ECO layout.
   ========= ==================================================================

3 Results
=========

.. table:: Top before and after

   ============================== ================ ================ ================
   figure                         top-routed-5     release-1        top-eco-1
   ============================== ================ ================ ================
   sign-off verdict               OPEN, 25 passed  FAIL, 26 passed  OPEN, 27 passed
   func setup SS                  -46.3 ps         -11.5 ps (1)     +5.0 ps
   func setup TT / FF             not recorded     +202.0 / +316.0  +212.7 / +321.6
   shift hold SS / TT / FF        -38.7 / -20.2 /  +22.2 / +14.5 /  +25.1 / +14.7 /
                                  -12.2 ps         -4.9 ps (4)      +8.1 ps
   func hold without link inputs  -15.6 / -9.5 /   not measured     +25.1 / +14.7 /
   SS / TT / FF                   -11.7 ps                          +8.1 ps
   link inputs, func hold SS      -215 ps (tool)   -215.2 ps        -215.3 ps
   slew pins over, SS             18 (420 ps)      1 (342.9 ps)     0
   static IR drop VDD             2.86 %           0.80 %           0.80 %
   clock slew TT                  120.6 ps         82.6 ps          82.7 ps
   router markers, DRC            0, pass          0, pass          0, pass
   hold buffers, share            1,984, 3.53 %    not measured     2,578, 4.51 %
   SLVT share                     11.43 %          not measured     11.69 %
   cell area                      4,102.9 um2      4,156.5 um2      4,170.0 um2
   placed cells (sign-off)        30,438           30,934           31,117
   power (estimate)               147.85 mW        147.94 mW        147.94 mW
   ============================== ================ ================ ================

Sign-off figures, with counts of endpoints in brackets. The first two columns of hold buffers count
1,713 + 271 (top-routed-5) and 2,098 at the tree stage + 171 at global
routing (release-1); make check-hold-share counts 2,578 hold buffers in the
final top of run top-eco-1, 187.94 um2 of 4,170.04 um2.

The sign-off lines of the two top runs:

::

   release-1:  SIGNOFF FAIL dirchk_top (not signed off): 26 passed; failed:
               slack, electrical; open: clocks; not applicable: frozen,
               antenna, rebuilt, faults, record
   top-eco-1:  SIGNOFF OPEN dirchk_top (not signed off): 27 passed; open:
               slack, clocks; not applicable: frozen, antenna, rebuilt,
               faults, record

The partition's run port-release-1 ended:

::

   SIGNOFF PASS dirchk_port: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

with setup +13.6 ps at SS, hold +2.8 ps (shift, FF) and the figures of run
port-signoff-6, which its record check compared within 2 %.

What is still open at the top after run top-eco-1:

* slack: the link inputs' functional hold, the tool row. make
  check-top-hold gives +25.1, +14.7 and +8.1 ps at SS, TT and FF for every
  other functional endpoint, so the row now holds for all of them, and flat
  timing passes functional hold with the link inputs (+21.2, +13.0 and
  +4.2 ps).
* clocks: two register clock pins in bank 3 at 82.7 ps of slew at TT (limit
  60 ps). Their leaf nets of u_engine.g_bank[3].u_bank.buffer_clk each reach
  9 registers spread over up to 128 um of the spine.
* make check-clocks-top: core_clk skew 123.1 ps at SS (95.4 ps at FF), fab_clk
  against core_clk 88.3 ps at SS and 50.8 ps at FF, SRAM leads 25.0 to
  88.2 ps at SS and from 10.1 ps at FF. The tree-stage balance works on the
  placement estimate, and the routed tree does not follow it.
* make check-flat-timing: func setup -0.5 ps at SS on one endpoint, shift
  hold -4.9 ps at TT and -8.2 ps at FF on one endpoint each; the skew and
  crossing figures as above.

All other project checks passed on run top-eco-1: outlines, hold-buffer and
SLVT shares, scan shift through all 9 and 79 chains, latency (5 lnk_clk
cycles to the FIFO, 6 core cycles to the east pin), the AHB counter-read
proof and its failing bad case, four-state reset, and check-top-hold.

4 Next steps
============

* Clock balance after routing: the ECO stage can delay early leaf nets and
  SRAM buffers on the extracted arrivals, as it now repairs hold, and split
  the two long leaf nets of bank 3.
* The one flat setup endpoint and the two flat shift-hold endpoints: the ECO
  reads the top's views, not the partitions' insides, so these need the flat
  paths in its session.

The layout of run top-eco-1 is shown in runs/images/dirchk_top_eco1.png.
The figures of its sign-off run are in runs/signoff.csv.
