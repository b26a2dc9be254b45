.. ============================================================================
.. 2026-12-22_port_trial_place.rst   Partition placed on the trial netlist
.. ============================================================================

===================================================
Run port-trial-place: dirchk_port through placement
===================================================

1 Setup
=======

The run took the partition RTL at commit ac7f3be (TRACKER_ENTRIES = 32, nine
scan chains) through synthesis, floorplan, power grid, scan swap, global and
detailed placement and scan stitching with ``make port-place port-check`` on
8 pinned threads. Timing is at SS with ideal clocks, placement parasitics, 5%
OCV derates and the specification's uncertainty. The clock tree, routing and
the sign-off command's whole run were not part of this run.

2 Tracker size
==============

The first synthesis of the partition was made at three tracker sizes, without
scan and before buffering. The counts are given below.

.. table:: Cell count against TRACKER_ENTRIES

   ======= ======== ======= ===================
   entries cells    flops   area (um2)
   ======= ======== ======= ===================
   16      17,220   7,092   3,443
   24      18,316   7,620   3,701
   32      19,649   8,148   3,969
   ======= ======== ======= ===================

Buffering adds about 1,200 cells, so 32 entries comes nearest the estimate of
24,000 cells, and TRACKER_ENTRIES was set to 32. The flow's synthesis of that
RTL gave 24,437 cells and 3,995 um2.

3 Results
=========

The results of the run are given below.

.. table:: Placed partition

   ================================ ===================================
   figure                           value
   ================================ ===================================
   die                              158.436 x 52.920 um (2.99:1)
   placed cells                     24,181
   utilization                      58%
   setup WNS, lnk_clk, SS           +254.4 ps, TNS 0
   setup WNS, core_clk, SS          +0.2 ps, TNS 0
   crossings (set_max_delay), SS    +471.6 ps
   hold WNS, FF, ideal clocks       +12.7 ps
   scan chains                      8 x 912 to 913 (lnk_clk), 851 (core_clk)
   ================================ ===================================

The worst core_clk paths end in the counter read-out, from cnt_sel through
the 9:1 counter select into the first Gray-to-binary register. The lines below
are from check_func.rpt.

.. code-block:: text

   u_readout.block_suffix_q[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.23  947.06    0.16 (MET)
   u_readout.block_suffix_q[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.35  946.98    0.36 (MET)
   u_read.rptr_gray[3]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)     941.35  934.79    6.56 (MET)
   u_tracker.match_missed_l3$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  937.26  682.81  254.45 (MET)

The early sign-off run on the placed database (``signoff run
signoff/dirchk_port.toml --early``) passed lock, placement (taps), sdc (24
items), constrained (19) and exceptions (3).

4 Changes made on the way
=========================

The first placement with seven lnk_clk chains gave chains of 1,042 and 1,043
flops, over the limit of 1,000, since the link domain holds 7,297 flops. The
partition now has eight lnk_clk chains and nine scan ports, and the top 79.
Two core_clk paths were fixed in the RTL before this run. Synthesis had
folded the log-depth Gray-to-binary conversion into a 25-deep XOR chain
(-229 ps), which is now split over the two read-out stages in 4-bit blocks.
evt_pop drove about 180 data-mux selects, and now drives two clock-gate
enables and a dozen control flops only.

5 Open
======

The core_clk margin of 0.2 ps leaves nothing for the clock tree. A trial
clock tree on the earlier database showed core_clk insertion of 215 to
258 ps against the planned 150 ps, and -2.6 ps of setup on evt_pop
endpoints after repair.

.. image:: images/dirchk_port_trial_placed.png
   :width: 600
