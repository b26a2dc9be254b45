.. ============================================================================
.. 2026-12-24_clock_fine.rst   Clock step at both corners, with a fine step
.. ============================================================================

=====================================================================
Trials clock-fine-1 and rebuild-3
=====================================================================

1 What was run
==============

* Trial clock-fine-1: the ECO stage's clock step alone, in sessions of its
  own (the stage's script up to the clock step, then the step's own report
  and an exit), on the routed top of run release-1 and the extraction of
  run top-eco-3's first pass. Nothing was written back. Four versions of
  flow/dirchk_top/eco_clock.tcl were tried from the working tree, each
  described in section 2; the commit that carries this record holds the
  last, which was started as a whole ECO stage and stopped after a few
  seconds for lack of time, so it has no result.
* Run rebuild-3: a clean clone of commit 721dcec with an empty build
  folder, ``make port-gds top-port-views``, then ``make top-route``. The
  partition's views (LEF, slow and fast Liberty) are byte for byte those of
  main's build. The top's routed database differs in its SHA-256 from that
  of run release-2; this was not traced further.

2 Cause and changes
===================

Run top-eco-3 left two misses of the project's clock check: fab_clk
against core_clk 42.4 ps at SS, from the AHB slave's registers into the log
SRAM (u_log), which the clock step placed 50 ps ahead of the register
target like a bank SRAM; and SRAM leads of 17.5 ps at FF, since the step
balanced at the slow corner only, and the SRAM branches (a tap buffer and a
long wire) scale from SS to FF apart from the registers' (more cells). The
flat timing check also saw the partitions' core_clk pins spread over
31.1 ps at SS, since the step delayed them in BUFx4 steps of about 25 ps.

The clock step now

1. takes each sink's arrival at both loaded corners, midway between the
   early and the late path as the project's clock checks take it, and
   delays a branch only where it is early at both, each corner's need
   scaled to slow-corner ps by the ratio of the targets;
2. leaves the SRAM pins out of the rounds (they follow their branch) and
   gives a partition pin a BUFx4 in the rounds only when it is at least
   1.4 steps early;
3. adds a fine step for each SRAM and partition clock pin: the buffer that
   drives the pin alone is tried in other cells, then up to three buffers
   are put in front of the pin, each tried in twelve cells, against a
   window at each corner: a bank SRAM's lead over its bank's registers
   32 to 56 ps, the log SRAM within 24 ps of every fab_clk register
   (preferably 15 ps before the register target), a partition's registers
   within 8 ps of the target at SS.

3 Results of the trial sessions
===============================

The figures are the step's own predictions (extracted arrival plus the
change of the placement estimate), in ps, from its report lines FLW-0978,
FLW-0979 and FLW-0989; no routed or signed-off figure exists for them.

.. table:: Clock step predictions, trial clock-fine-1, first version (36 cells, no driver resize)

   ================================ ======================== ========================
   figure                           SS                       FF
   ================================ ======================== ========================
   routed: registers                456.9 to 536.8           264.8 to 334.7
   routed: SRAM leads               25.0 to 88.1             8.7 to 49.8
   routed: log SRAM, fab_clk regs   449.3; 533.1 to 540.7    274.6; 318.0 to 324.6
   predicted: registers             535.0 to 559.0           310.8 to 349.1
   predicted: SRAM leads            41.8 to 63.6             19.6 to 38.5
   predicted: log SRAM              541.0                    324.1
   predicted: partitions (+ view)   550.2 to 575.7           335.7 to 345.9
   ================================ ======================== ========================

So the log SRAM came within 8 ps of the fab_clk registers, which would
close the fab-to-core miss, while three SRAM leads stayed over 60 ps at SS
and four under 28 ps at FF, and the partitions still spread over 25 ps.

Findings of the later versions:

* The resizer's remove_buffers stopped with EST-0104 (inconsistent
  parasitics state) when a trial buffer was taken out; the step now puts
  the pin back on its input net and deletes the buffer itself.
* replace_cell drops the estimated wires of the instance's nets until the
  next estimate. At u_pend_b0's tap buffer: BUFx12_ASAP7_75t_L 559.0 /
  362.3 ps (SS / FF) with wires and 527.1 / 336.7 without, BUFx2_ASAP7_75t_R
  627.8 / 386.5 with and 596.5 / 362.6 without. The second version timed
  its trials without the wires, chose weak cells, and predicted SRAM leads
  of 6.4 to 53.9 ps at SS afterwards. Since the drop is alike within 2 ps
  for each cell, the last version times each cell without the wires and
  corrects it by the difference that the buffer's own cell shows; a new
  estimate with its full timing update takes about 10 s, which would make
  every trial that long.
* The first versions took 25 to 26 minutes for the step, over a minute for
  each of 21 pins; the last tries 12 cells in place of 36.

4 Not done
==========

The last version of the step was not run to its end, so the ECO stage,
the final report, the GDS and sign-off of the top were not rerun: the
top's layout and figures remain those of run release-2 (commit 721dcec),
and the rows clock_tree and flat_timing of signoff/pending stand as
written. ``make top-gds`` at this commit builds a new, unjudged layout.
