.. ============================================================================
.. spec.rst                 Design, clocking and floorplan of the checker
.. ============================================================================

===================================
Atrium-DIRCHK Design Specification
===================================

1 Design
========

Atrium-DIRCHK is the coherence directory checker of a CXL 3 multi-host
protocol analyzer. It taps the eight host links of a CXL 3 shared-memory
device and checks the device's back-invalidate flow. Each link's decoded
CXL.mem messages are turned into coherence events, the eight event streams are
merged oldest-first, and every line of an 8,192-line window has a directory
record (sharer vector, exclusive flag and pending-invalidate mask) in SRAM.
Every event leaves the east edge with its verdict. Violations are logged, and
an AHB-Lite slave on fab_clk sets the window and reads the log and the
counters. The block is built in ASAP7 with OpenROAD-flow-scripts and closes at
a 1.0 GHz core clock.

1.1 Levels
----------

The design is hardened and signed off at two levels. The partition
dirchk_port serves one link and is placed eight times in the top. The levels
and their cell estimates are given below.

.. table:: Levels

   ========== ============ ===================== ================= ================= =================================
   level      module       instances             cells (planned)   cells (placed)    macros inside
   ========== ============ ===================== ================= ================= =================================
   partition  dirchk_port  u_port0 to u_port7    24,000 each       27,164 each       none
   top        dirchk_top   one                   16,000 of its own 31,757 of its own 13 SRAMs and the 8 partitions
   ========== ============ ===================== ================= ================= =================================

The plan gave the block 8 x 24,000 + 16,000 = 208,000 placed cells. Release
1.0 (run release-5) places 8 x 27,164 + 31,757 = 249,069, for two causes. The
plan counted synthesized cells only, while the flow adds buffers after
synthesis. The partition synthesizes to 24,438 cells, and its placed 27,164
are 22,977 of synthesis (1,461 of synthesis's buffers are removed at the
floorplan), 1,308 hold, 821 repair, 382 port, 1,658 clock (587 of them dummy
loads) and 18 scan buffers. The top synthesizes to 24,532 cells, and its
placed 31,757 are 22,620 of synthesis (1,914 of synthesis's buffers are
removed at the floorplan), 3,024 hold, 2,286 port, 2,630 repair, 1,159 clock
and 38 scan buffers. The top's own logic was also underestimated. Its 4,455
flops are 1,903 in the four bank pipelines (the 128-bit directory words read,
picked and buffered for the write), 1,770 in the merge tree (89-bit events in
two registers a node and 40-bit bounds), 389 in the dispatch, 137 in the log,
170 in the AHB slave and 86 in the verdict, sweep and reset synchronizers, and
the flattened logic that feeds the SRAMs' 128-bit data ports and the merge
tree's timestamp compares adds about 20,000 cells. Neither level was padded or
cut to meet the plan.

The parameter that moves the partition's size most is TRACKER_ENTRIES, the
number of request-tracker entries per link. The planned value is 24, and any
value from 16 to 32 is accepted. It is set in the package dirchk_pkg (32 at
present) and is fixed after the first synthesis at the value whose partition
cell count comes nearest 24,000. Every partition uses that value, and no
instance overrides it. A request that finds the tracker full is counted as
untracked.

1.2 Memories
------------

All thirteen SRAMs are in the top and are clocked by core_clk. Each sits
behind a wrapper module, inside which the macro instance is named u_macro.
The memories are listed below.

.. table:: SRAM instances

   =========================== ================= ============ ======================================== ==============
   instances                   macro             words x bits use                                      size (um)
   =========================== ================= ============ ======================================== ==============
   u_dir_b0_s0 to u_dir_b3_s1  fakeram_256x128   256 x 128    directory, two per bank                  16.72 x 84.00
   u_pend_b0 to u_pend_b3      fakeram7_128x64   128 x 64     pending exclusive requests, one per bank 16.72 x 21.60
   u_log                       fakeram_256x64    256 x 64     violation log                            16.72 x 42.00
   =========================== ================= ============ ======================================== ==============

The macros have only a typical Liberty view, with 218 ps from clock to output
and 50 ps of setup and hold on every input. They are timed with a 10% derate,
and every figure that rests on them is an estimate. Their signal pins are all
on one edge in M4, and they block M1 to M4. The kit's simulation model of
fakeram7_128x64 is empty and the other two merge a write into the old word,
so the project has its own models of all three.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The clocks are given below. Each has the same name in the RTL, the
constraints and the sign-off limits.

.. table:: Clocks

   ===================== ===================== =============== ============ ===============================================
   clock                 top port              partition port  period (ns)  source
   ===================== ===================== =============== ============ ===============================================
   core_clk              core_clk              core_clk        1.000        system PLL
   fab_clk               fab_clk               none            2.000        same PLL, half rate, rising edges aligned
                                                                            with core_clk at the ports
   lnk_clk0 to lnk_clk7  lnk_clk0 to lnk_clk7  lnk_clk         0.9997       link N, asynchronous to every other clock
   scan_clk              scan_clk              scan_clk        10.000       test clock, shift mode only
   ===================== ===================== =============== ============ ===============================================

A link runs at 64 GT/s over a 64-bit datapath, so its clock is nominally
1 GHz with a tolerance of 300 ppm either way. The constraints use the
shortest period, 1 / 1.0003 GHz = 0.99970 ns. The longest period,
1 / 0.9997 GHz = 1.0003 ns, is used for the reset lengths in section 2.4.

fab_clk and core_clk are related clocks. Every path between them is timed in
both directions with no exception, and no synchronizer sits between them. A
fab_clk value is seen at two core_clk edges, and a core_clk value must be held
until a fab_clk edge samples it. All other crossings pass through two-flop
synchronizers, as single control bits or as Gray-coded pointers and counters.
Each such crossing and each reset input is bounded by a maximum delay of at
most 1.0 ns with no hold check.

2.2 Modes
---------

There are two modes. test_mode and scan_en are fixed in each by case
analysis, as given below.

.. table:: Modes

   ====== ========== ======== ========================= ============================================
   mode   test_mode  scan_en  clock at every root       timed clocks
   ====== ========== ======== ========================= ============================================
   func   0          0        the functional clock      core_clk, fab_clk, lnk_clk0 to lnk_clk7
   shift  1          1        scan_clk                  scan_clk
   ====== ========== ======== ========================= ============================================

A clock mux (dirchk_clk_mux) at the root of every domain selects scan_clk
when test_mode is 1. The partition has two roots (lnk_clk and core_clk) and
the top has two (core_clk and fab_clk). The partition's core_clk pin is driven
from the top's muxed core clock, so in shift mode the partition's core tree
sees scan_clk through two muxes in series.

2.3 Resets
----------

Every domain has an active-low reset input. The top has lnk_rst_n0 to
lnk_rst_n7, core_rst_n and fab_rst_n, and the partition has lnk_rst_n and
core_rst_n. Each reset passes a two-flop synchronizer (dirchk_reset_sync) in
every domain that it must clear. The synchronized reset is a synchronous reset
of control state only: valid bits, pointers, state machines and counters. Data
registers and SRAM contents are not reset. No flop has an asynchronous reset,
because no scan flop of the ASAP7 library has one. A reset therefore acts only
while the clocks of its domains run.

What each reset clears on its own is given in Interface Specification,
section 8. fab_rst_n is synchronized in fab_clk only. It returns WINDOW_BASE
to zero, and the window write that follows reaches the core domain over the
timed 2:1 crossing and starts a sweep (section 3.8).

2.4 Minimum reset lengths
-------------------------

The minimum reset lengths, given in the Interface Specification, section 8,
follow from the synchronizer depths and the FIFO reset handshake. A two-flop
synchronizer must see its reset low at two clean rising edges, and one more
edge is allowed for a first stage that goes metastable when the reset falls
close to an edge. A link or core reset must also carry the partition's FIFO
handshake from any start state: the request crosses to the other domain, the
hold crosses back, and each crossing takes a two-flop synchronizer, which
makes 4 core_clk and 4 lnk_clk periods. One period is lost to the
quantization of the first synchronizer, and 1 ns is kept as margin. At the
longest link period of 1.0003 ns this gives 11 ns for lnk_rst_nN and for
core_rst_n. The fab reset passes only its own synchronizer, so three fab_clk
periods (6 ns) are enough. Every pipeline is cleared at the first edge at
which its synchronized reset is asserted. The sweep runs after the release,
so it lengthens the recovery but not the pulse. A link stays absent from the
merge until its handshake ends (lnk_live high), and the root releases no
event until the sweep ends.

3 Data Flow
===========

3.1 Records and events
----------------------

Each partition takes two record streams from its link's capture front end,
M2S and S2M, each a 128-bit record with a valid. A record is a decoded
CXL.mem message with a 40-bit timestamp. The front end delivers both streams
from one timestamp counter and in capture order. It sends an Idle record on
the M2S stream in every cycle in which it has nothing else to send there, so
the partition always knows its link's current time. A record older than one
of an earlier cycle is counted and passed on.

The partition turns records into eight kinds of event (REQ_E, GRANT_S,
GRANT_E, BISNP, BIRSP_I, BIRSP_S, BIRSP_E and EVICT) and into markers, which
carry a timestamp only. A grant takes its line from the request tracker, which
pairs each Cmp-S and Cmp-E with its request by Tag. A BIRsp takes its lines
from the BI table, which pairs it with its BISnp by BITag. A block BISnp
snoops two or four lines, and the BI table keeps the lines of each entry that
are still pending, so that a host can answer them together or one by one. The record format, the
mapping to events, the tracker and BI table rules and the event format at the
partition boundary are given in Interface Specification, section 4. The top
adds the host number, which is the link number.

3.2 Partition pipeline
----------------------

The partition runs on lnk_clk from its west pins to the FIFO write in five
stages, against a limit of six. The stages are given below.

.. table:: Partition stages

   ====== =====================================================================================
   stage  work
   ====== =====================================================================================
   L1     input registers at the west pins, both streams
   L2     decode, tracker search by Tag (Req allocates, NDR matches), BI table search by BITag
          (BISnp allocates, BIRsp matches)
   L3     tracker and BI table read and update, each record seeing the entries and pending lines
          as the record before it left them, with a completion in L2 also matching a request
          allocated in the same cycle
   L4     events formed, the two directions ordered by timestamp (M2S first on a tie), marker
          decision, order-break detection
   L5     FIFO entry and Gray write pointer written
   ====== =====================================================================================

The partition has nine 32-bit counters in the lnk domain, Gray coded and
synchronized bit by bit into core_clk, where they are read through cnt_sel
and cnt_data. A counter steps by at most one per lnk_clk cycle. An occurrence
that can happen twice in one cycle (a dropped entry of two events, or order
breaks on both streams) therefore has one counter per slot or stream, and the
AHB slave adds the pair.

3.3 Crossing
------------

Each partition crosses to core_clk through one 16-entry asynchronous FIFO.
An entry holds what one lnk_clk cycle produced: up to two events, older
first, or one marker. The pointers are Gray coded and cross through two-flop
synchronizers. The core side splits entries into single events, and each event of several
lines into one event per line, and presents the oldest from flops on evt_valid
and evt_data, and the top removes it with
evt_pop, at up to one event per core cycle. An entry that finds the FIFO full
is dropped and its events are counted. When markers are written is given in
Interface Specification, section 6.

3.4 Merge
---------

The merge is a tree of seven two-input nodes. The four leaves (links 0 and 1,
2 and 3, 4 and 5, 6 and 7) sit in the channel beside their partition pairs,
and the two middle nodes and the root sit in the spine. Each node has a
two-entry output queue and, for each input, a bound, which is the newest
timestamp and link that the input has shown by an event or a marker. A marker
is popped by its leaf at once and only raises its input's bound, so it takes
no queue slot. In each cycle a node moves the older of its two input events
into its queue when the other input's bound allows it, and it passes the
lower of its two bounds upward as its own. The root passes at most one event
per cycle to dispatch.

The release order and the tie rule are given in Interface Specification,
section 6, together with the conditions under which a link is absent. An
absent link has no bound, so it holds no other link back. It rejoins with its
next entry. An event older than the last released timestamp is still
released, and its verdict is flagged LATE.

3.5 Dispatch and banks
----------------------

The root's event goes to one of four banks or to a bypass. A line is inside
the window when its upper 33 bits equal WINDOW_BASE, and its window index w
is then the line's low 13 bits. The bits of w are used as given below.

.. table:: Use of the window index w

   ============ ============================================================
   bits of w    use
   ============ ============================================================
   w[1:0]       bank (0 to 3), so consecutive lines fall in different banks
   w[3:2]       32-bit slot in a directory word
   w[4]         which of the bank's two directory SRAMs
   w[12:5]      directory word address (256 words)
   w[5:2]       4-bit slot in a pending-E word
   w[12:6]      pending-E word address (128 words)
   ============ ============================================================

A directory slot holds sharers[7:0] in bits 7 to 0, the exclusive flag in
bit 8 and pend_inv[7:0] in bits 16 to 9. Its other 15 bits are written as
zero. A pending-E slot holds a valid bit (bit 0) and the requesting host
(bits 3 to 1).

A bank takes at most one event every two cycles, so the root holds an event
whose bank took one in the previous cycle. Events outside the window and late
events take a bypass of the same length as a bank and change no state. Each
bank is a read-modify-write pipeline on single-port SRAMs, with the stages
given below.

.. table:: Bank stages

   ====== ==========================================================================================
   stage  work
   ====== ==========================================================================================
   B0     dispatch register beside the SRAMs, read of the directory word and the pending-E word
   B1     SRAM outputs registered
   B2     forward, check and update, new words into the bank's write buffer, verdict registered
   B3     write buffer written in the first cycle in which the SRAM has no read (B3 or the cycle after)
   ====== ==========================================================================================

3.6 Forward
-----------

An event reads its words in B0, but the event before it in the same bank
writes its update from the write buffer in B3 or later. The write buffer is
therefore loaded in B2 by every event, with the updated directory word and
pending-E word, and it keeps both after they are written. B2 takes the
buffer's directory word in place of the SRAM's whenever the bank's previous
event used the same directory SRAM and word address (w[4] and w[12:5]),
whether or not that write is still pending. The pending-E word has its own
compare, on w[12:6], because its 16 slots span both directory SRAMs. The
compares are on words, not lines, because a write stores every slot of its
word. Each forward is a single-cycle path with no timing exception. A core
reset and the drain before every sweep invalidate both forwards.

A forward that applies only while the write is still pending is not enough.
At a spacing of two or three cycles the second event reads the SRAM before
the first event's write, yet that write is complete when the second event
reaches B2. The table below traces two events A and B on one directory word of
one bank, with A in B0 in cycle 0, A in B2 in cycle 2, and A written in the
first cycle from cycle 3 on in which the SRAM has no read.

.. table:: Two events on one word

   ========= ============ ============ ============ ================================ ====================
   spacing   B read       A written    B in B2      A's write pending at B's B2      B's read holds A
   ========= ============ ============ ============ ================================ ====================
   2         cycle 2      cycle 3      cycle 4      no                               no
   3         cycle 3      cycle 4      cycle 5      no                               no
   4         cycle 4      cycle 3      cycle 6      no                               yes
   ========= ============ ============ ============ ================================ ====================

At a spacing of four or more the buffer's word equals the SRAM's, so the
forward is harmless there. Spacing one cannot occur, because of the bank's
stall. When an event on another word comes between A and B, the cycle after
its read has no read, so A is written in that cycle at the latest and before B
reads.

3.7 Checks and updates
----------------------

Each event from host h is checked and applied in B2 as given below. The
condition of each violation class and flag is given in Interface
Specification, section 5. The owner is the host recorded as a sharer while
the exclusive flag is set.

.. table:: Check and update per event

   ========= ========================== ========================================= ==========================
   event     checks                     directory update                          pending-E update
   ========= ========================== ========================================= ==========================
   REQ_E     COMPETING                  none                                      set to h when not valid
   GRANT_E   E_SHARED, UNSOLICITED      sharers become h alone, exclusive set     cleared when it holds h
   GRANT_S   S_OWNED                    h added to sharers, exclusive cleared     none
   BISNP     NOT_SHARER                 h added to pend_inv                       none
   BIRSP_I   NO_SNOOP                   h removed from pend_inv and sharers,      none
                                        exclusive cleared if h was the owner
   BIRSP_S   NO_SNOOP                   h removed from pend_inv, exclusive        none
                                        cleared if h was the owner
   BIRSP_E   NO_SNOOP                   h removed from pend_inv                   none
   EVICT     none                       h removed from sharers, exclusive         none
                                        cleared if h was the owner
   ========= ========================== ========================================= ==========================

Two events on one line, or on lines of one directory word, are checked and
applied in the order in which the root released them, whatever their spacing.

3.8 Sweep
---------

After a core reset and after every write of WINDOW_LO or WINDOW_HI, the root
holds and the banks drain (B0 to B3 and the write buffers empty). The forwards
are then invalidated, and a 256-cycle sweep writes zero into every directory
word and every pending-E word, with the SRAM ports to itself. The 128
pending-E words are cleared in the first 128 cycles. The root releases events
again when the sweep ends, and STATUS bit 0 shows the sweep running. The root
chooses no event from the second core_clk edge after the fab_clk edge that
completes a window write until the sweep ends. The drain
takes a few cycles, so the root holds for about 260 core cycles. A window
write during a sweep starts it again from the drain.

Events that it chose in earlier cycles are checked against the old window.
Events that arrive during the sweep wait in the partition FIFOs, and an entry
that finds its FIFO full is dropped and counted.

3.9 Verdicts
------------

Every event leaves the east pins with its verdict a constant six core cycles
after the root chose it, against a limit of eight. The cycles are given below.

.. table:: Verdict latency

   ====== ============================================================================
   cycle  the event is in
   ====== ============================================================================
   0      the root, which chooses it and pops it
   1      the dispatch register (bank select, window and late checks)
   2      B0, beside the SRAMs, which are read
   3      B1, where the SRAM outputs are registered
   4      B2 (forward, check and update)
   5      the bank's verdict register
   6      the output registers at the east pins (vrd_*)
   ====== ============================================================================

Events outside the window and late events pass the same number of registers
in the bypass. At most one verdict is valid in any cycle, so the banks'
verdicts and the bypass are ORed into the output registers. The verdict
fields are given in Interface Specification, section 5.

3.10 Log
--------

Violations pass through a write queue into the 256 x 64 log SRAM, which keeps
the first 256 violations since the last clear and counts the rest. The queue
has priority for the SRAM port and at most one violation arrives per cycle, so
each violation is written in the cycle after it is queued and the queue never
overflows. The queue therefore has one entry, where four were planned, since
the other three could never be filled. An AHB read of the log waits with HREADYOUT low until the port is
free.

Only 256 writes can follow a clear, and the master that waits cannot clear the
log meanwhile, so a read waits behind at most 256 write cycles. The read
itself (issue, SRAM access and data register) and the return to the next
fab_clk edge add about four core cycles, so the longest wait is about 260 core
cycles, or 130 fab_clk cycles. The entry format and the register map are
given in Interface Specification, section 7.

3.11 Timestamps
---------------

Timestamps count nanoseconds in 40 bits, so they wrap after 2^40 ns, about
1,100 s. They are compared by the rule of Interface Specification, section 1,
which holds while the two timestamps lie within 2^39 ns (about 550 s) of each
other. Timestamps in the merge and the partitions are compared across the
depth of a FIFO or the idle time of a link, which is a few microseconds. The
exception is the LATE check, which compares each event with the last one
released. If no event is released for more than 2^39 ns, the next event can be
flagged LATE wrongly.

4 Throughput and Latency
========================

The rates and latencies are given below with their limits.

.. table:: Throughput and latency

   ============================== ============================ ==============================================
   quantity                       design                       limit
   ============================== ============================ ==============================================
   events checked, all banks      1 per core cycle             at least 990 verdicts per 1,000 core cycles
                                                               with consecutive lines in different banks
   events checked, one bank       1 per 2 core cycles          none
   partition, pin to FIFO write   5 lnk_clk cycles             6 lnk_clk cycles
   merge choice to east pin       6 core cycles, constant      8 core cycles, constant
   ============================== ============================ ==============================================

The four banks together take one event per cycle, since consecutive lines
fall in different banks. The root takes one event per cycle from all eight
links together, so a sustained total above one event per core cycle fills the
partition FIFOs, and the excess is dropped and counted. The verdict latency
must be constant because the trace store aligns each verdict to its capture by
a fixed offset.

An event can only be released once every other live link has shown a later
timestamp, so a link with nothing to say must still show its time. The front
end sends Idle records on M2S in every empty cycle, the partition writes a
marker whenever its FIFO is empty and its time has advanced, and each merge
input keeps its bound between entries. An idle link thus raises its bound once
per FIFO pointer round trip (two synchronizers, the write and the pop), which
is estimated at about six cycles. A busy link beside seven idle links waits
about that long, inside its 16 FIFO entries. Without markers at that rate, a
busy link's FIFO overflows (design review, DR-1).

5 Floorplan
===========

The derivation below gives the planned sizes. The first placement of each
level replaced them, and the placed figures follow each derivation.

5.1 Partition
-------------

A partition of 24,000 cells at an average of about 0.23 um2 holds about
5,500 um2 of cells. At the 58% utilization of the partitions it needs
5,500 / 0.58 = 9,480 um2, about 9,500 um2. At 3:1, wide, the height h
follows from 3h x h = 9,500 um2, which gives h = 56.3 um and a width of
168.8 um, so the partition is about 168 x 56 um. The link pins are on the west
edge, the core pins on the east edge and the scan pins on the south edge.

At the first synthesis the partition held 24,437 cells of 3,995 um2, 0.16 um2
each on average. At 58% the flow's floorplan script made the die 158.436 x
52.920 um (2.99:1), and placement reached 58% (run port-trial-place).

5.2 Block
---------

The eight partitions are stacked from u_port0 in the north to u_port7 in the
south, with 4 um channels between them. The column is 8 x 56 + 7 x 4 =
476 um, about 480 um tall. With margins at the north and south edges for
the AHB and scan pins, and at 2:1 tall, the block is about 250 x 500 um. The
regions from west to east are given below.

.. table:: Regions

   ================ ============== ==========================================================================
   region           x (um)         content
   ================ ============== ==========================================================================
   west strip       0 to 4         the top's input buffers for the link ports
   partition column 4 to 172       u_port0 (north) to u_port7 (south), all R0, link pins west, event pins
                                   east
   channel          172 to 178     the merge leaves, each beside its partition pair
   SRAM column A    about 180      u_dir_bB_s0 and u_pend_bB, mirrored (MY) so their pins face east
                    to 197
   spine            about 200      middle nodes, the root at mid-height, dispatch, the bank pipelines, the
                    to 228         verdict OR, and the AHB slave and log logic at the north end
   SRAM column B    about 231      u_dir_bB_s1 and u_log, R0 so their pins face west, with a gap at
                    to 248         mid-height for the verdict output registers
   ================ ============== ==========================================================================

The width adds up as 4 + 168 + 6 + 21 + 28 + 21 = 248 um, where each SRAM
column is 16.72 um of macro with a 2 um halo on each side. Channels are at
most 10 um wide.

Banks are stacked 0 to 3 from north to south, and the two directory SRAMs of
a bank face each other across the spine at the same height, so that B0 to B2
sit between them. Column A places each bank's pending-E SRAM above its
directory SRAM, with 4 um between macros (two halos). Its bank pitch is
21.6 + 4 + 84.0 + 4 = 113.6 um, and the column is 4 x 113.6 - 4 = 450.4 um
tall. Column B places each u_dir_bB_s1 level with u_dir_bB_s0, which leaves
29.6 um between its directory SRAMs. The gap between banks 1 and 2 takes the
verdict output registers beside the east pins. u_log sits at the north end,
near the log logic, and needs 42.0 + 4 = 46 um above u_dir_b0_s1, which is
20.4 um more than column A has there. Column B is therefore 470.8 um tall, and
both columns fit in the 480 um column height.

The first placement of the top (run top-trial-place) stacked the smaller
placed partitions at a 57.24 um pitch. The die is 237.924 x 482.220 um
(2.03:1), with the partition column at x 4.03 to 162.47, a 10 um leaf
channel, SRAM column A at x 172.44 to 189.16, the spine to x 221.20 and SRAM
column B flush with the east edge. The top floorplan document gives every
macro's place.

The top's own cells were planned at about 16,000 x 0.23 = 3,700 um2, and
release 1.0 placed 31,757 cells of 4,241 um2 (section 1.1 gives the cause).
The spine, the
channel and the west strip offer about 13,400 + 2,900 + 2,000 = 18,300 um2, so
the top's cell area is placed at about 20%, which leaves room for the buffers
of the wide SRAM buses and for hold buffers. The partitions' event and
counter nets (about 850, for four leaf outputs, eight counter ports and the
lnk_live bits) cross column A on M6 above the macros' blockage. M6 has
480 / 0.064 = 7,500 tracks over that height, so they use about one track in
nine.

Macros keep a 2 um halo. Standard-cell rows beside a macro must keep their
well taps, so that no cell is farther than 30 um from a tap.

5.3 Pins
--------

The pins of both levels are given below by edge. The horizontal layers M2,
M4 and M6 serve the west and east edges, and the vertical layers M3, M5 and M7
the north and south edges.

.. table:: Pins by edge

   ========== ====== ============================================== ====== ========= =========== =======
   level      edge   signals                                        pins   edge (um) pitch (um)  layer
   ========== ====== ============================================== ====== ========= =========== =======
   partition  west   2 x (128 + 1) record pins, lnk_clk, lnk_rst_n  260    56        0.215       M4
   partition  east   core_clk, core_rst_n, evt_*, lnk_live, cnt_*   131    56        0.43        M4
   partition  south  scan_clk, test_mode, scan_en, scan_in,         21     158       7.5         M5
                     scan_out
   top        west   8 x 260 link pins                              2,080  500       0.24        M4
   top        east   core_clk, fab_clk, vrd_valid and vrd_* fields  73     500       6.8         M4
   top        north  core_rst_n, fab_rst_n, ahb_*                   116    250       2.2         M5
   top        south  scan_clk, test_mode, scan_en, scan_in,         161    238       1.5         M5
                     scan_out
   ========== ====== ============================================== ====== ========= =========== =======

The east edge of the top carries 1 + 3 + 3 + 40 + 13 + 2 + 3 + 6 = 71
verdict pins and both clocks, 73 pins in all. The north edge carries
core_rst_n, fab_rst_n and 114 AHB pins, 116 in all.

The partition's west edge is the dense one, with 260 pins at an average pitch
of 56 / 260 = 0.215 um. M2 (36 nm) carries the cell rails and local wiring,
and M6 (64 nm) is above the partition's layers, so the pins go on M4. Its 48
nm pitch gives 56 / 0.048 = 1,166 tracks, or 4.5 per pin. At one pin every
fourth track (0.192 um) the pins take 260 x 0.192 = 49.9 um of the 56 um edge,
with about 3 um to spare at each end. The top places each link's 260 pins
opposite its partition at the same pitch, so that every link net crosses the
west strip on one M4 track through its input buffer. Over the whole edge this
averages 500 / 2,080 = 0.24 um, or 5 of the edge's 10,416 M4 tracks per pin.
Should pin access on M4 alone prove too tight at the top, M6 adds 500 / 0.064
= 7,812 tracks as a second layer.

5.4 Layers and power
--------------------

The routing and power layers of the two levels are given below.

.. table:: Layers

   ========== ============ =============================================== =====================
   level      routing      power grid                                      supply pins
   ========== ============ =============================================== =====================
   partition  M1 to M5     M1 and M2 rails, straps up to M5                M5
   top        M1 to M7     straps on M5 over the SRAMs' M4 pins, joined    M7 straps over the
                           to the partitions from M6                       whole block
   ========== ============ =============================================== =====================

6 Budgets
=========

6.1 Port budgets of the top
---------------------------

The top's port budgets are the specification's, as given below.

.. table:: Port budgets of dirchk_top

   ====================== ========== ======================= ========================
   ports                  clock      input delay (ps)        output delay (ps)
   ====================== ========== ======================= ========================
   lnkN_m2s_*, lnkN_s2m_* lnk_clkN   400 max, 20 min         none
   vrd_*                  core_clk   none                    450 max, 20 hold
   ahb_*                  fab_clk    900 max                 900 max
   ====================== ========== ======================= ========================

Every port budget is measured from the mean clock arrival at the registers,
which is the sign-off's convention. The clock insertion delay therefore does
not enter the budgets. For the verdicts, 1000 - 450 - 30 = 520 ps remain after
the mean arrival at the output registers, for their clock to output and the
path to the pin (the 30 ps is the setup uncertainty). Counted from the clock
port instead, the 600 ps insertion limit of core_clk would leave
520 - 600 = -80 ps. The AHB ports keep 2000 - 900 - 60 = 1,040 ps on each side
in the same way.

6.2 Partition budgets
---------------------

The partition's budgets are derived from the top's, as given below.

.. table:: Port budgets of dirchk_port

   ============================ ========== ======================= ===============================================
   ports                        clock      budget (ps)             reason
   ============================ ========== ======================= ===============================================
   m2s_*, s2m_*                 lnk_clk    input 430 max, 20 min   the top adds one buffer and a few um of wire
   evt_valid, evt_data          core_clk   output 800              the top's leaf compare and pop
   evt_pop                      core_clk   input 700               the partition's pointer and head enables
   cnt_sel, cnt_data, lnk_live  core_clk   set in the partition    read in AHB transfers with wait states
                                           constraints
   ============================ ========== ======================= ===============================================

The link inputs arrive at the top's pins at 400 ps, and the west strip's
buffer and wire add about 30 ps, which gives 430 ps at the partition's pins.
The minimum stays at 20 ps because the buffer only adds delay.

The merge leaf's compare and pop is a single-cycle loop through the partition
boundary. The partition launches evt_valid and evt_data from flops, and the
output delay of 800 ps leaves it 1000 - 800 - 30 = 170 ps for clock to output
and its own wire. The data is thus at the partition's pins at most 200 ps after
the mean clock arrival, and evt_pop is due back there at 700 ps. The top has
700 - 200 = 500 ps for the wire to the leaf, the 40-bit compare with the other
input's bound, the pop and the wire back. Inside the partition evt_pop has
1000 - 700 - 30 = 270 ps to reach the read pointer and the head register
enables, which is all that it drives. The first budgets (data at 400 ps and
the pop due at 500 ps) left the top only 100 ps (design review, DR-6). Both
levels balance core_clk to one mean arrival (section 6.3), so the two budgets
meet.

6.3 Clock trees
---------------

The clock tree limits are given below, each with the target that the clock
tree is built to, which leaves a margin below the limit.

.. table:: Clock tree targets

   ============================== ====================== ========== ================================== ===========
   domain                         insertion limit        target     skew limit                         target
   ============================== ====================== ========== ================================== ===========
   lnk_clkN, port to sinks        350 ps                 300 ps     80 ps in a partition               50 ps
   core_clk inside a partition    within the top's       150 ps     80 ps in a partition               40 ps
                                  600 ps
   core_clk, top port to sinks    600 ps                 500 ps     100 ps across the hierarchy        60 ps
   fab_clk                        600 ps                 matched    none                               within
                                                         to                                            30 ps of
                                                         core_clk                                      core_clk
   ============================== ====================== ========== ================================== ===========

The top balances its own core_clk sinks and the partitions' core_clk pins to
one arrival, using the insertion that each partition's timing view reports.
fab_clk is delayed at its root to match core_clk within 30 ps at the crossing
registers.

The SRAM clock pins are clocked about 40 ps before their bank registers,
which stays inside the 100 ps skew limit. With the clock pins balanced, each
SRAM input is about 28 ps short of the macros' 50 ps hold at FF, and two to
five hold buffers on each of 1,470 inputs would take 6 to 11% of the top's
cell area against its 10% limit (design review, DR-8). The inputs are the
data, address, write enable and chip enable pins: 8 x 138 on the directory
SRAMs, 4 x 73 on the pending-E SRAMs and 74 on the log, 1,470 in all. The
40 ps come out of the SRAM input setup paths and are added to the SRAM output
paths into B1, and both have hundreds of ps to spare.

6.4 Power
---------

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add, as given below.

.. table:: IR-drop shares

   ========== ================
   level      static IR drop
   ========== ================
   partition  1.0% of supply
   top        2.0% of supply
   total      3.0% of supply
   ========== ================

The SRAMs are taken at 3 mW per 256 x 128 macro and 1.5 mW per smaller
macro, 8 x 3 + 5 x 1.5 = 31.5 mW in all.

6.5 Hold buffers and threshold voltage
--------------------------------------

Hold buffers must stay under 8% of the cell area of each partition and under
10% at the top. The hold work comes from four places: the link inputs with
20 ps of minimum delay, the crossing between the core and fab trees, the SRAM
inputs, and shift paths between scan flops with no logic.

SLVT cells must stay under 28% of the cells of each level, for the
instrument's leakage budget. LVT is the main threshold, and the flops and
clock buffers are LVT.

6.6 Corners and uncertainty
---------------------------

Timing is closed at the corners given below, with 5% OCV derates, early and
late, on cells and nets. The SRAMs, which have only a typical view, carry a
10% derate at every corner, so every figure that rests on them is an
estimate.

.. table:: Corners

   ======= ================ ================================
   corner  conditions       checks
   ======= ================ ================================
   SS      0.63 V, 100 C    setup and hold
   TT      0.70 V, 25 C     hold
   FF      0.77 V, 0 C      hold
   ======= ================ ================================

The setup uncertainty is 3% of each clock's period and the hold uncertainty
is 10 ps, as given below.

.. table:: Uncertainty

   ============ ============ ============ ===========
   clock        period (ns)  setup (ps)   hold (ps)
   ============ ============ ============ ===========
   core_clk     1.000        30           10
   lnk_clkN     0.9997       30           10
   fab_clk      2.000        60           10
   scan_clk     10.000       300          10
   ============ ============ ============ ===========

7 Test
======

The design has full scan. Every flop is a scan flop (SDFH), whose QN output
inverts the data at every stage of a chain. Chains stay inside one clock
domain and one level, hold at most 1,000 flops each, and are stitched by
placement. The chains are given below. Their scan ports are assigned in
Interface Specification, section 2.

.. table:: Scan chains

   ==================== ========== ======== ===================
   level                domain     chains   flops at most
   ==================== ========== ======== ===================
   partition            lnk_clk    8        8,000
   partition            core_clk   1        1,000
   top, own flops       core_clk   6        6,000
   top, own flops       fab_clk    1        1,000
   ==================== ========== ======== ===================

No chain ends on a synchronizer's first stage. Clock gates are the kit's ICG
cell behind the wrapper dirchk_clk_gate, with scan_en on the test enable. They
gate the FIFO rows, the tracker and BI table entries, the banks' wide
registers (the SRAM read registers and the write buffers), the partition's
record registers from L1 to L4 and the SRAMs' own clocks. A record register
loads only in a cycle whose record uses it: the M2S fields other than the
timestamp and class only with a record that is not Idle, and the M2S line at
L3 only with an event record, since M2S carries an Idle record in every empty
cycle. An SRAM's clock is enabled by its chip enable, because the macro's
clock pin draws its full energy on every edge whether or not it is enabled.

8 Verification and Sign-Off
===========================

The design is verified and signed off by the means given below. Their results
are kept in the model, verification and flow documents and in the run
records.

.. table:: Verification

   ======================== ======================================================================
   subject                  checked by
   ======================== ======================================================================
   directory rules          Murphi message model at two hosts and one line, with write-back and
                            clean evict, against the rules of section 3.7
   bank pipeline            Murphi bank model, cycle by cycle, with the forward, the write buffer,
                            the stall and the sweep of sections 3.5 to 3.8
   reference rules          Python reference model and its tests (tracker, BI table, merge order,
                            window, LATE and the directory rules)
   behaviour at the ports   self-checking top-level testbench, written from this specification and
                            the Interface Specification by an engineer other than the RTL's author,
                            with every partition copy tested where it stands
   sign-off checks          the command signoff at each level (dirchk_port and dirchk_top):
                            function, equivalence, crossings, timing in each mode and corner, port
                            budgets, electrical rules, layout, power grid, IR drop, DRC and LVS
   scan shift               project script, shift simulation through every chain
   reset                    project script, four-state simulation (Icarus) in which no control
                            output is unknown after reset
   flat timing              project script, both levels timed together
   clock trees              project script, insertion and skew
   implementation shares    project scripts, hold-buffer share, SLVT share and utilization, and
                            hold at TT
   latency                  RTL assertions and project script, against the limits of section 4
   ======================== ======================================================================

The Murphi models run outside CI. The testbench's workload run measures the
throughput of section 4, and a run with one busy link beside seven idle links
must drop nothing. Each counterexample that a model finds becomes a testbench
case.
