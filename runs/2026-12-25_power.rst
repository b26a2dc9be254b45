.. ============================================================================
.. 2026-12-25_power.rst      Power at the workload, causes and estimates
.. ============================================================================

==========================
Runs power-0 and power-1
==========================

1 Power of release 1.0 (run power-0)
====================================

Release 1.0 draws 148.9 mW at the sign-off workload (run release-5, typical
corner, func mode). scripts/power_table.py splits the sign-off command's
power/instances.tsv of each level by kind, with the final netlist of the
same run for the clock tracing, and its totals equal the runs' power_mw
(8.584 and 148.929 mW). The main kinds are given below.

.. table:: Release-5 power by kind (mW, sign-off command)

   ================================================ ======== =======
   kind                                             cells    mW
   ================================================ ======== =======
   **dirchk_port**
   registers lnk_clk, free-running clock            1,521    2.41
   clock tree lnk_clk                               997      1.94
   combinational logic                              14,761   0.97
   registers core_clk, free-running clock           673      0.86
   clock tree core_clk                              73       0.72
   registers lnk_clk, gated clock                   5,776    0.65
   repair buffers                                   821      0.56
   hold buffers, dummy loads, gates, port, scan     \-       0.47
   total                                                     8.58
   **dirchk_top**
   partitions, 8 at their own run's 8.584 mW        8        68.67
   SRAM clock pins and leakage (Liberty)            13       36.71
   SRAM power assumed by the limits file            13       31.50
   clock tree core_clk                              657      5.19
   registers core_clk, free-running clock           2,755    3.67
   repair buffers                                   2,620    0.94
   combinational logic                              18,155   0.88
   other standard cells                             \-       1.37
   total                                                     148.93
   ================================================ ======== =======

The top's own standard cells take 12.0 mW, not the 48.7 mW that a subtraction
of the partitions and the assumed SRAM power from the total suggests, because
the sign-off command counts each SRAM twice over: its Liberty power (2.82 mW,
of which 2.69 mW is the clock pin's 1.345 pJ on each edge) and the limits
file's [power.macro_mw] (3.0 or 1.5 mW), which the command adds to each
instance. The limits' figure is the specification's and stays.

The three largest causes at the top are listed below.

1. Every SRAM's clock pin toggles in every cycle, while the workload enables
   the directory SRAMs in 29.7 % of the cycles, the pending-E SRAMs in
   32.8 % and the log SRAM in none (ce_in duty in the sign-off activity).
   The Liberty charges the clock energy whether or not ce_in is high.
2. The eight partitions, 68.7 mW, whose causes follow.
3. The core_clk tree (5.19 mW) and the free-running registers (3.67 mW), of
   which the merge tree's 1,770 registers take 2.28 mW.

The three largest causes in the partition are listed below.

1. The record registers from L1 to L4 load in every lnk_clk cycle. S2M is
   valid in 5.1 % of the cycles, and M2S carries an Idle record in every
   empty cycle (m2s_valid high in 99.99 %), so most loads carry nothing that
   is used. These are most of the 2.41 mW of free-running lnk_clk registers.
2. The lnk_clk tree, 1.94 mW, which clocks those registers in every cycle.
3. Combinational logic, 0.97 mW, and repair buffers, 0.56 mW, which the
   record fields toggle through the table searches and timestamp compares in
   every cycle.

2 Estimate Before Routing
=========================

scripts/power_estimate (make power-estimate-port, power-estimate-top)
simulates the locked bench's workload on the netlist of a stage database
(Verilator, the kit's Liberty functions as cell models), takes every net's
toggle density and duty from the VCD, and reports typical power with
placement parasitics. On release-5's databases it gives the figures below,
against the sign-off command's.

.. table:: Estimate against sign-off, release-5 (mW)

   ========== ========================= ========== ======== ==========
   level      database                  estimate   sign-off error
   ========== ========================= ========== ======== ==========
   partition  4_cts, placement RC       8.54       8.58     -0.6 %
   partition  6_final with its SPEF     8.56       8.58     -0.3 %
   top        4_cts, placement RC       147.90     148.93   -0.7 %
   top        touch/6_final with SPEF   148.85     148.93   -0.1 %
   ========== ========================= ========== ======== ==========

The top's estimate from the clock tree stage lacks the 170 core_clk cells
that the ECO and touch stages add later (0.95 mW of tree), so a top estimate
from 4_cts reads about 1 mW low. Every kind of the partition's estimate lies
within 0.05 mW of the sign-off figure. The estimate runs in 8 minutes a level
at 4 threads, most of it the Verilator build.

3 Fixes
=======

Each cause of section 1 that the design controls is fixed where it arises.

* Each SRAM wrapper clocks its macro through dirchk_clk_gate, enabled by its
  chip enable, with scan_en on the test enable. The top's tree scripts take
  the 13 gates off the tree before it is built and hang each on the register
  tree, moving the gate's clock pin up the tree for the SRAM's lead.
* The partition's record registers load only when their record is used: the
  M2S fields other than timestamp and class only with a record that is not
  Idle, the L3 M2S line only with an event record, the S2M fields from L1 to
  L3 only with a valid record, and the L4 entries only with an event. This
  adds seven clock gates a partition.

A first version gated the M2S fields with m2s_valid alone. The review of the
change (Design Review, section 3, P-1) found that M2S is valid in nearly
every cycle, so those gates never closed. The partition flow of that version
(run power-1a) was stopped during detailed routing, and the class-qualified
enables above replaced it.

Not changed, and not tried: the merge tree's registers at the top (2.28 mW),
whose load enables depend on the parent's pop in the same cycle, the loop
that finding DR-6 of the Design Review shortened, so that a clock gate
would add its setup to that loop; and the partition's counter readout
synchronizers (576 flops, 0.72 mW), which sample the Gray counters in every
core_clk cycle by design of the crossing.

4 Estimates of the Change (run power-1)
=======================================

Run power-1 estimated both levels at the clock tree stage. The partition is
commit 19dae9f's flow (8 threads, stopped after the clock tree). The top is
a trial of the same RTL and scripts at 4 threads with release-5's partition
views, so its placement differs from what the release flow will give. Its
partitions count at the partition's estimate of 5.35 mW.

.. table:: Estimates at the clock tree stage (mW)

   ================================================ ========= =========
   kind                                             release-5 power-1
   ================================================ ========= =========
   **dirchk_port**
   registers lnk_clk, free-running clock            2.39      1.08
   clock tree lnk_clk                               1.96      1.45
   combinational logic                              0.94      0.32
   registers core_clk, free-running clock           0.86      0.85
   clock tree core_clk                              0.73      0.75
   registers lnk_clk, gated clock                   0.64      0.28
   repair buffers                                   0.55      0.23
   total                                            8.54      5.35
   **dirchk_top**
   partitions                                       68.67     42.78
   SRAM Liberty                                     36.71     11.69
   SRAM assumed by the limits file                  31.50     31.50
   clock tree core_clk                              4.24      4.08
   registers core_clk, free-running clock           3.63      3.64
   total                                            147.90    96.95
   ================================================ ========= =========

The partition's free-running lnk_clk registers fall from 1,521 to 839, and
its combinational power by two thirds, because the table searches and the
timestamp compares no longer see a new record in every cycle. The top's
estimate is 35 % below release-5's, against the goal of at most 134 mW.

5 Checks and Misses
===================

The locked bench passes unchanged (sign-off command, groups lock, design,
bench, mutants and coverage): 25 of 25 bench items at the top, mutants 26 of
30 at the top (the four listed survivors) and 27 of 30 at the partition. The
new partition survivor, L1's M2S valid stuck at 1 in the L2 record gate's
enable, is listed in the Verification Plan. Coverage is 99.6 % of lines at
the top and 99.4 % at the partition.

Not yet run: routing, extraction and sign-off of either level with the
change. The trial top at the clock tree stage left hold misses on the
partitions' scan_in pins (-113.4 ps at lnk_clk7) and on three merge-tree
register groups (-18.6 ps), which release-5's tree stage did not show. It
ran at 4 threads on release-5's partition views, so it does not show
whether the release flow at 8 threads leaves them too.
