.. ============================================================================
.. runs.rst                 Table of runs
.. ============================================================================

=============
Run Table
=============

Each run that decided something is listed below with the stage it reached.
WNS and TNS are setup at SS, hold is at FF, all in ps. Placement figures use
ideal clocks and placement parasitics. Overflow and DRC are not measured
before global routing.

.. table:: Runs

   ====================== ========== ========= ============= ======= ======= =========== ========== ========= ===============
   run                    commit     level     stage         WNS     TNS     hold        overflow   DRC       area (um2)
   ====================== ========== ========= ============= ======= ======= =========== ========== ========= ===============
   port-trial-place       ac7f3be    partition placement     +0.2    0       +12.7       \-         \-        4,618 (cells)
   top-trial-place        caa4bb8    top       placement     +1.7    0       \-          \-         \-        3,831 (own cells)
   port-routed            a6fdd2d    partition GDS, sign-off +13.6   0       +4.2 (func) 0          0         4,985 (cells)
   top-routed             3834bd6    top       GDS, sign-off -43.3   -978    -215        0          0         4,677 (cells)
   port-signoff-3         2b7a339    partition sign-off      +13.6   0       +2.8 shift  0          0         4,985 (cells)
   port-signoff-5         1459bd8    partition PASS          +13.6   0       +2.8 shift  0          0         4,985 (cells)
   top-routed-2           84da1b7    top       GDS, sign-off -111.8  \-      -215        0          0         4,868 (cells)
   top-routed-3           1459bd8    top       GDS, sign-off -62.9   -708    -215        0          0         4,477 (cells)
   handoff-1              3855fd9    both      views         \-      \-      \-          \-         \-        \-
   top-routed-4           7c9769c    top       GDS, timing   -30.0   -927    -215        0          0         4,286 (cells)
   port-signoff-6         0899f4b    partition PASS          +13.6   0       +2.8 shift  0          0         4,985 (cells)
   top-routed-5           b29d96b    top       GDS, sign-off -46.3   -1,263  -215        0          0         4,103 (cells)
   port-release-1         c4a3072    partition PASS, release +13.6   0       +2.8 shift  0          0         4,985 (cells)
   release-1              c4a3072    top       GDS, sign-off -11.5   -11.5   -215        0          0         4,157 (cells)
   top-eco-1              f43775e    top       ECO, sign-off +5.0    0       -215        0          0         4,170 (cells)
   top-eco-2              12ece08    top       ECO, timing   -9.1    -9.1    -215        0          \-        \-
   port-rebuild-2         cab034f    partition views         \-      \-      \-          0          \-        \-
   top-eco-3              04c72b9    top       ECO, timing   +5.5    0       -215        0          \-        4,276 (cells)
   handoff-2              04c72b9    both      views         \-      \-      \-          \-         \-        \-
   release-2              71be95e    both      release       +5.5    0       -215        0          0         4,276 (cells)
   handoff-3              71be95e    both      views         \-      \-      \-          \-         \-        \-
   clock-fine-1           \-         top       clock step    \-      \-      \-          \-         \-        \-
   rebuild-3              721dcec    both      top routing   \-      \-      \-          \-         \-        \-
   release-3              afb54d1    both      release       +3.8    0       -215        0          0         4,240 (cells)
   touch-1                0ef4f3b    top       touch trial   \-      \-      \-          \-         \-        \-
   touch-2                \-         top       touch trial   +3.8    \-      +6.3 (flow) \-         \-        \-
   release-4              5f1939c    both      release       +6.0    0       -215        0          0         4,241 (cells)
   release-5 (partition)  be75bed    partition PASS, release +13.6   0       +2.8 shift  0          0         4,985 (cells)
   release-5              de067ec    both      release       +6.0    0       -215        0          0         4,241 (cells)
   power-0                de067ec    both      power report  \-      \-      \-          \-         \-        \-
   power-1                19dae9f    both      clock tree    \-      \-      \-          \-         \-        \-
   release-6 (first)      19dae9f    partition sign-off      +8.9    0       -8.3 shift  0          0         5,019 (cells)
   rt-2                   48290ef    partition route repair  \-      \-      \-          \-         2 markers \-
   release-7 (partition)  c4ee19b    partition PASS, release +5.2    0       +3.6        0          0         5,049 (cells)
   release-7 (top, first) c4ee19b    top       ECO stopped   +5.1    \-      +9.3 (flow) 0          \-        \-
   rt-3                   6ffcb34    partition route repair  \-      \-      \-          \-         3,093     \-
   release-7 (top, 2nd)   6ffcb34    top       ECO pass 2    +5.0    \-      +8.0 (flow) 0          25 shorts \-
   release-7 (top, 3rd)   fa302fd    top       sign-off      +5.1    0       -190.6      0          0         4,290 (cells)
   view-slew-1            a954c53    partition views         \-      \-      \-          \-         \-        \-
   defects-1 (partition)  a954c53    partition sign-off      +10.3   0       +6.1        0          0         5,132 (cells)
   defects-1 (top, first) a954c53    top       global route  +16.1   0       \-          0          \-        \-
   defects-1 (repaired)   fb3c21c    partition PASS, release +10.3   0       +6.1        0          0         5,132 (cells)
   defects-1 (top, 2nd)   8c9710e    top       ECO stopped   +6.4    \-      +8.0 (flow) 0          \-        \-
   defects-1 (top, 3rd)   3db7d85    top       sign-off      +13.3   0       -197.0      0          0         4,352 (cells)
   defects-1 (top, swap)  5cd718a    top       sign-off      +13.3   0       -197.0      0          0         4,352 (cells)
   ====================== ========== ========= ============= ======= ======= =========== ========== ========= ===============

The partition's figures of run port-routed are the sign-off command's, with
extracted parasitics; shift-mode output hold misses by 33.4 ps at FF. The
top's setup is the sign-off command's at SS, its TNS the flow's final report,
and its hold the link inputs' miss at SS (a tool row); from run release-1 on,
the top's TNS is the sign-off command's too. Run release-5 is the release
run of release 1.0: ``make signoff PORT_SIGNOFF_ARGS=--release`` from an
empty build folder, in two starts in one clone and build folder. The first,
at commit be75bed, built every stage of both levels to GDS and gave the
partition SIGNOFF PASS with the release bars (the row release-5
(partition)); the second, at commit de067ec, whose stage inputs are
be75bed's, found every stage up to date and ran both levels' sign-off and
every project check: the partition SIGNOFF PASS with the release bars
again, the top SIGNOFF OPEN with 28 checks passed and only the tool row
open, and all 132 CHECK lines PASS, every figure equal to release-4's; its
record is runs/2026-12-25_release5.rst. Run release-4 was the release
procedure before it, on a build folder carried over from earlier runs, with
the same verdicts; its record is runs/2026-12-24_release4.rst.
Run release-3 was the release procedure before the touch-up stage, with
the same verdicts and two rows of the project's checks open; its record is
runs/2026-12-24_release3.rst. Runs power-0 and power-1 measured release
1.0's power by kind from run release-5's sign-off tables, checked the
project's power estimate against them, and estimated the power changes of
release 1.1 at the clock tree stage (147.9 to 96.9 mW at the top); their
record is runs/2026-12-25_power.rst. The first start of run release-6, the
release run of release 1.1, gave the partition SIGNOFF FAIL on routing (a
marker the router left), shift hold, slew and the die goal; the flow's
answers followed in commit 7431540, and the top did not get past its tree
stage. Its record is runs/2026-12-25_release6.rst. Run release-7 is the
release run of release 1.1 at commit c4ee19b from an empty build folder:
the partition routed with no marker and gave SIGNOFF PASS, then SIGNOFF
PASS with the release bars, at 5.446 mW; the top's ECO stage then stopped
with DRT-1231 on an untouched net (its row gives the flow's figures
predicted after that stage's repair), and it goes on from there in the same
clone and build folder at commit 6ffcb34. There the router's rerun in the
same session (rows release-7 (top, 2nd) and rt-3, whose DRC column is the
markers after the pass's own route) routed the block again from its
guides and left 25 shorts after 64 rounds, and the second pass was stopped
in its route so that the session could land. In the third start, at commit fa302fd, a pass that stops with DRT-1231 runs
again in a session of its own with that pin's net ripped up: the top's ECO
and touch stages needed one such rerun each, and the top went on to GDS
and its sign-off run (row release-7 (top, 3rd)): SIGNOFF OPEN with 28
passed, only the tool row open, and 98.41 mW against the goal of at most
134 mW; but five project checks fail on fab_clk, which the touch-up's new
fab_clk step made 70 ps later (fab_clk against core_clk 48.8 ps at SS,
flat functional setup -49.2 ps at SS), so release 1.1 is not shipped from
it. Run defects-1 lays out the mends of three design defects (BIRSP_E and the
owner's exclusive flag, block BISnps, the AHB slave's reset) from an empty
build folder in the checkout; its partition's first sign-off run failed on
an unlisted crossing and on a routed slew of 0.321 ns at FF, both answered
in commit 3943950, and its top's first start was stopped at detailed route
when the partition's repair made its views stale (record
runs/2026-12-26_defects1.rst, which also holds trial view-slew-1 on that
partition's placement). The repaired partition signs off with the release
bars (row defects-1 (repaired)); its views were byte for byte the first
start's, and the top's second start routed with no violation, but its ECO
stage stopped once with EST-0104 (commit 8c9710e) and three times with
DRT-1231 on u_port0's east-edge pins (row defects-1 (top, 2nd), the ECO's predicted
figures). In the third start (commit 3db7d85: every top ECO route rips up
u_port0's east-edge nets, and after a DRT-1231 routes every net again)
each routing pass ended in its first attempt, and the top went on to GDS
and its sign-off run (row defects-1 (top, 3rd)): SIGNOFF OPEN with 28
passed, only the tool row open, 99.09 mW; four project checks miss on it
(fab_clk against core_clk 32.4 ps at SS, one SRAM lead at FF under 28 ps,
flat functional setup -1.2 ps at SS and hold -2.2 ps at FF). Trial
swap-1 traced those four on the touched result and chose ten
threshold-voltage swaps, which commit 5cd718a makes in a new stage,
top-swap, on the routed database with no new routing; the fourth start
ran the swap, finish, GDS and sign-off (row defects-1 (top, swap)):
SIGNOFF OPEN with 28 passed, only the tool row open, shift hold +6.7 ps at
FF, and every one of the 134 CHECK lines of the project's layout checks
passes. Trial rt-2 ran the route repair of commit 48290ef on
release-6's partition: its second attempt got past DRT-1231 but kept two
markers after six router rounds. Both are recorded in
runs/2026-12-26_release7.rst. Run release-2 was the release
procedure: the partition gave SIGNOFF PASS with the release bars and the top
SIGNOFF FAIL on the check levels (the order of the runs), open on the tool row. Run handoff-1 wrote
the hand-off views of the final databases and measured nothing of the
layout. Each run has its record in this folder, named by its date and run.

A dry run of CI (.ci/run on a clean clone, empty HOME, no other
environment) is given below. Up to b38ec8a the dry runs kept the session's
PATH, in which python3 is a Python with pytest; from aa07cab on they give
.ci/run only the system's PATH (/usr/local/bin and /usr/bin), where python3
is the system's own without pytest and its pip refuses to install
(externally managed environment). The dry run of aa07cab stopped there;
f61e1fb installs Debian's python3-pytest in that case, and the dry run of
f61e1fb did so. Later dry runs find it installed.

.. table:: CI dry runs

   ========== =============== ==========================================
   commit     wall time       result
   ========== =============== ==========================================
   6a44624    16.5 min        9 passed, 0 failed
   0a5bfca    16.2 min        9 passed, 0 failed
   1459bd8    13.7 min        9 passed, 0 failed
   771feba    13.0 min        10 passed, 0 failed
   c80a9a1    14.3 min        10 passed, 0 failed
   57fecc8    13.5 min        10 passed, 0 failed
   103d2b3    12.2 min        10 passed, 0 failed
   04c72b9    13.9 min        10 passed, 0 failed
   afb54d1    11.2 min        10 passed, 0 failed
   3cf6201    14.7 min        10 passed, 0 failed (beside an 8-thread trial session)
   593cc8e    14.3 min        10 passed, 0 failed
   1a60d02    13.9 min        10 passed, 0 failed
   ba034ae    17.2 min        10 passed, 0 failed (beside an 8-thread trial session)
   be75bed    13.6 min        10 passed, 0 failed
   b38ec8a    16.6 min        10 passed, 0 failed (at nice 19 beside the 8-thread release run)
   aa07cab    0.1 min         stopped at .ci/run's pip step, 0 steps run (system PATH only)
   f61e1fb    14.0 min        10 passed, 0 failed (system PATH only; pytest from Debian)
   6028050    13.4 min        11 passed, 0 failed (system PATH only)
   f2d86a3    14.2 min        11 passed, 0 failed (system PATH only; make model beside it for 3 min)
   19dae9f    12.3 min        11 passed, 0 failed (system PATH only; beside the release run's partition flow)
   7431540    14.2 min        11 passed, 0 failed (system PATH only; beside a route repair trial)
   6f0d7eb    11.9 min        12 passed, 0 failed (system PATH only, at nice 19)
   cb0c056    13.6 min        12 passed, 0 failed (system PATH only, at nice 19 beside the top's ECO stage)
   fa302fd    14.0 min        12 passed, 0 failed (system PATH only, at nice 19 beside the top's touch stage)
   8c06547    12.5 min        12 passed, 0 failed (system PATH only, at nice 19)
   daa73bd    25.5 min        12 passed, 0 failed (system PATH only, at nice 19 beside the partition's
                              detailed route and two testbench runs)
   3943950    18.2 min        12 passed, 0 failed (system PATH only, at nice 19 beside the partition's
                              route repair)
   8c9710e    21.3 min        12 passed, 0 failed (system PATH only, at nice 19 beside the top's ECO
                              stage)
   3db7d85    19.8 min        12 passed, 0 failed (system PATH only, at nice 19 beside the top's
                              finish, GDS and sign-off run)
   5cd718a    26.6 min        12 passed, 0 failed (system PATH only, at nice 19 beside the top's
                              sign-off run and the project's layout checks)
   ========== =============== ==========================================
