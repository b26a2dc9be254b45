.. ============================================================================
.. 2026-12-23_top_routed3.rst  Top rebuilt with an east core_clk pin
.. ============================================================================

==============================================
Runs top-routed-2 and top-routed-3: dirchk_top
==============================================

1 Cause
=======

Run top-routed put core_clk 787 ps deep with 199 ps of skew, 9,431 hold
buffers (14.7 % of the cell area) in the top, and its SRAMs on the banks'
gated read trees. Its clock path read at the tree stage showed three causes:

::

   1    7.81   66.16   31.48   31.48 ^ core_clk (in)
   1   11.53   22.22   43.99  141.13 ^ wire10593/Y (BUFx6f_ASAP7_75t_SL)
   2    4.30   34.18   55.33  196.46 ^ u_core_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_L)
   ...  seven delaybuf_*_core_clk stages, 24 ps each
  15   10.90   28.06  116.02  761.03 ^ clkbuf_leaf_90_core_clk_root_regs/Y

* The pin sat on the north edge and the tree builder had moved the root mux
  to the die's centre, so 260 um of trunk (105 ps) came before the tree.
* The SRAM taps were taken among gated registers (equiv, rtl, gatesim and
  the workload failed on that netlist).
* Hold buffers went mostly to SRAM write data (2,142 of the loads that the
  buffer chains reach), whose clock pins sat on the late gated trees.

2 Fix
=====

* core_clk enters on the east edge in the middle of the verdict pins, and
  both root muxes are fixed beside their ports before global placement
  (clock_roots.tcl, as in the partition). A tree trial on the old placement
  brought the registers' mean insertion from 611 to 551 ps.
* Run top-routed-2 took each SRAM's clock from the clock gate's net where
  its output registers were gated. One such net on the partitions' branch
  took six SRAMs, and the trial was stopped. The rule is now the input net
  of the register-tree leaf buffer nearest to the SRAM's clock pin.
  Run top-routed-2 was routed with it (commit 84da1b7).
* That run's sign-off found 529 ps of slew at the leaf buffers of one tap
  net carrying three SRAM clock pins (25 fF each), and 6 merge registers in
  the rtl check whose next state rests on the constant link-number bits that
  synthesis removes. Run top-routed-3 gives each SRAM a BUFx12 of its own
  and rebuilds the constant link bits in the parent (commit 1459bd8).
* The partition's shift budgets changed at the same time (record
  2026-12-23_port_shift_budget.rst) and the top's link inputs are held 1 ns
  by the tester in shift mode.

3 Result
========

Run top-routed-3: flow at 1459bd8, 8 threads, from synthesis to GDS on the
views of the routed partition, then ``signoff run signoff/dirchk_top.toml
-j 10`` whole, and ``make checks``. Router markers 0 after 6 rounds, no
global-route overflow. The figures before and after are given below.

.. table:: Top before and after

   ============================= ================ ================ ================
   figure                        top-routed       top-routed-2     top-routed-3
   ============================= ================ ================ ================
   func setup SS                 -43.3 ps         -111.8 ps        -62.9 ps
   func hold SS / TT / FF        -215 / -157 /    -215 / -157 /    -215 / -157 /
   (link inputs, tool row)       -128 ps          -128 ps          -128 ps
   shift hold SS                 -402 ps          -181 ps          -176 ps
   hold buffers in the flow      9,431            189              7,453
   hold-buffer share             14.7 %           not measured     12.1 %
   core_clk insertion SS         787 ps           not measured     522.5 ps
   core_clk skew SS              199 ps           not measured     126.7 ps
   signoff clocks                fail             fail             pass
   equiv, rtl, gatesim           fail             pass             pass
   power, ir                     not measured     pass             pass (0.73 %)
   checks passed                 17               19               19
   ============================= ================ ================ ================

The failures that remain are listed in signoff/pending. The checks that
fail only because a pending row has nothing under it (equiv, rtl, gatesim,
macros, power, ir, clocks) were removed from the list after this run. The
command's last line:

::

   SIGNOFF FAIL dirchk_top (not signed off): 19 passed; failed: gatesim,
   equiv, rtl, macros, power, ir, clocks, record; open: slack, electrical,
   levels

The SRAM buffers put the SRAM clock pins 21 to 71 ps after their bank
registers at SS, where about 40 ps before was planned, and most hold
buffers went on SRAM inputs.

A later reading of the databases of this run corrected two statements of
the first version of this record. The flow inserted 7,453 hold buffers
(6,170 at the clock tree stage and 1,283 at global routing), not 1,385: the
tree stage's log reports only the last of its repair passes. The share of
12.1 % was measured on the final database and stands. The core_clk skew of
126.7 ps runs from bank 3's gated write-buffer registers (395.9 ps) to the
log SRAM's clock pin (522.5 ps). The tree builder takes each bank's clock
gate as a plain sink and leaves out the 90 to 145 ps of tree below it, so
the gated registers came 20 to 100 ps before the free ones. The north strip
is only about 10 ps later than the rest of the free tree. The layout is shown in
runs/images/dirchk_top_routed3.png.
