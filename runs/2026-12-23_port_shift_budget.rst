.. ============================================================================
.. 2026-12-23_port_shift_budget.rst  Partition sign-off with shift budgets
.. ============================================================================

=====================================
Run port-signoff-3: Shift Budgets
=====================================

1 Cause
=======

The whole sign-off run of the routed partition (run port-routed) missed
output hold in shift mode on 123 of 132 outputs, by 18.4 ps at SS, 26.9 ps
at TT and 33.4 ps at FF. Its hold report at FF shows the cause:

::

   0.1450 ^ u_read.evt_data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2003 ^ evt_data[26] (out)
   0.2037 ^ g_counter[3].u_counter.gray[4]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0200    0.2337   output external delay
  -0.0334   slack (VIOLATED)

The budget counts from the mean arrival of scan_clk over all registers,
which the 7,297 link-domain registers set. The core-domain registers that
launch evt_*, cnt_data and lnk_live sit 95 ps (SS), 71 ps (TT) and 59 ps
(FF) before that mean, so a 20 ps hold budget outside the pin could not be
met without delay cells on every functional output.

2 Fix
=====

The top captures these outputs in its merge leaves on the core tree, and its
flow delays each partition's scan_clk pin so that the partition's core-domain
registers keep the lead on the leaves that they have under core_clk. The
outside therefore sees them as the core-domain registers launch them. Their
shift-mode hold budget now counts from 40 ps before the mean (constraints/
dirchk_port.shift.sdc, the matching [[timing.port]] entry in
signoff/dirchk_port.toml), which keeps 19 ps of the FF lead in hand. The
partition's layout is unchanged, so its views and the top are unaffected.

The same run was the first with the bench's scan_clk period and the reset
crossing entry of shift mode, both of which were changed after run
port-routed.

3 Result
========

Sign-off run 3 of the routed partition, whole, at commit 2b7a339 with the
bench of that commit. The figures before and after are given below.

.. table:: Partition sign-off before and after

   ========================== =================== ===================
   figure                     port-routed         port-signoff-3
   ========================== =================== ===================
   func setup SS / TT / FF    +13.6 / +63.4 /     +13.6 / +63.4 /
                              +87.8 ps            +87.8 ps
   func hold SS / TT / FF     +8.6 / +9.6 /       +8.6 / +9.6 /
                              +4.2 ps             +4.2 ps
   shift hold SS / TT / FF    -18.4 / -26.9 /     +6.5 / +6.5 /
                              -33.4 ps            +2.8 ps
   bench                      fail                17 of 17
   crossings                  fail                9 of 9
   mutants (default draw)     25 of 30            25 of 30
   verdict                    FAIL                FAIL (mutants open,
                                                  record)
   ========================== =================== ===================

The command's last lines:

::

   PASS  slack        30 of 30 items passed, 689 s
   PASS  bench        17 of 17 items passed, 727 s
   PASS  crossings    9 of 9 items passed, 271 s
   OPEN  mutants      1 of 2 items passed, 1293 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  record       15 of 16 items passed, 0 s
           fail hold_slack_ns: 0.002764, recorded as -0.033355 (within 0.02)
   SIGNOFF FAIL dirchk_port (not signed off): 25 passed; failed: record; open: mutants

The record check fails only because runs/signoff.csv still holds the
figures of run port-routed, which the next whole run records. Every other
check passed. The mutant draw stays open until the bench catches 26 of 30.
