.. ============================================================================
.. interface.rst            Ports, formats and registers
.. ============================================================================

======================================
Atrium-DIRCHK Interface Specification
======================================

1 Overview
==========

This document gives everything that can be seen at the pins of dirchk_top and
of its port partition dirchk_port: the ports, the record and event formats, the
verdict, the AHB-Lite register map, the resets and the outcome wherever two
requests can meet on one address or resource. Bit positions and encodings are
also held in the SystemVerilog package dirchk_pkg, which the RTL and the
testbench share.

All timestamps are 40-bit counts that wrap. Timestamp a is older than b when
bit 39 of the 40-bit difference a - b is set, and they are equal when the
difference is zero. Every comparison of timestamps in the design and in the
reference model uses this rule, so two timestamps that are compared must lie
less than 2^39 ticks apart.

2 Top-Level Ports
=================

The ports of dirchk_top are listed below by edge. N runs from 0 to 7.

.. table:: dirchk_top ports

   ====================== ===== ======= ========= ==============================================
   port                   dir   width   clock     function
   ====================== ===== ======= ========= ==============================================
   lnk_clkN               in    1       own       link clock of link N
   lnk_rst_nN             in    1       async     active-low reset of link N
   lnkN_m2s_valid         in    1       lnk_clkN  M2S record valid
   lnkN_m2s_rec           in    128     lnk_clkN  M2S record
   lnkN_s2m_valid         in    1       lnk_clkN  S2M record valid
   lnkN_s2m_rec           in    128     lnk_clkN  S2M record
   vrd_valid              out   1       core_clk  verdict valid
   vrd_link               out   3       core_clk  link of the event
   vrd_kind               out   3       core_clk  event kind[2:0] (section 4)
   vrd_ts                 out   40      core_clk  timestamp of the event
   vrd_index              out   13      core_clk  window index w of the event's line
   vrd_class              out   2       core_clk  violation class (section 5)
   vrd_other              out   3       core_clk  other host of a violation
   vrd_flags              out   6       core_clk  flags (section 5)
   core_clk               in    1       own       core clock, 1 GHz
   core_rst_n             in    1       async     active-low core reset
   fab_clk                in    1       own       fabric clock, 500 MHz, from core_clk's PLL
   fab_rst_n              in    1       async     active-low fabric reset
   ahb_hsel               in    1       fab_clk   AHB-Lite slave select
   ahb_haddr              in    32      fab_clk   address
   ahb_htrans             in    2       fab_clk   transfer type
   ahb_hwrite             in    1       fab_clk   write
   ahb_hsize              in    3       fab_clk   size
   ahb_hburst             in    3       fab_clk   burst type (not used)
   ahb_hprot              in    4       fab_clk   protection (not used)
   ahb_hmastlock          in    1       fab_clk   locked transfer (not used)
   ahb_hready             in    1       fab_clk   bus ready
   ahb_hwdata             in    32      fab_clk   write data
   ahb_hrdata             out   32      fab_clk   read data
   ahb_hreadyout          out   1       fab_clk   slave ready
   ahb_hresp              out   1       fab_clk   response, 0 OKAY, 1 ERROR
   scan_clk               in    1       own       scan shift clock, 100 MHz
   test_mode              in    1       static    selects scan_clk at every clock root
   scan_en                in    1       scan_clk  scan shift enable
   scan_in                in    79      scan_clk  chain inputs
   scan_out               out   79      scan_clk  chain outputs
   ====================== ===== ======= ========= ==============================================

Scan chain c of partition N uses scan_in[9N+c] and scan_out[9N+c], where
chains 0 to 7 are lnk_clk chains and chain 8 is the core_clk chain. Bits 72 to
77 are the top's core_clk chains and bit 78 its fab_clk chain.

3 Partition Ports
=================

The ports of dirchk_port are listed below. The link side is on the west edge,
the core side on the east edge and the scan ports on the south edge.

.. table:: dirchk_port ports

   ============ ===== ======= ========= ====================================================
   port         dir   width   clock     function
   ============ ===== ======= ========= ====================================================
   lnk_clk      in    1       own       link clock
   lnk_rst_n    in    1       async     active-low link reset
   m2s_valid    in    1       lnk_clk   M2S record valid
   m2s_rec      in    128     lnk_clk   M2S record
   s2m_valid    in    1       lnk_clk   S2M record valid
   s2m_rec      in    128     lnk_clk   S2M record
   core_clk     in    1       own       core clock
   core_rst_n   in    1       async     active-low core reset
   evt_valid    out   1       core_clk  head event valid, from a flop
   evt_data     out   90      core_clk  head event {kind, timestamp, line}, from flops
   evt_pop      in    1       core_clk  removes the head event; ignored when evt_valid is low
   lnk_live     out   1       core_clk  link out of reset and its FIFO handshake ended
   cnt_sel      in    4       core_clk  counter select
   cnt_data     out   32      core_clk  selected counter, binary, from flops
   scan_clk     in    1       own       scan shift clock
   test_mode    in    1       static    selects scan_clk at both clock roots
   scan_en      in    1       scan_clk  scan shift enable
   scan_in      in    9       scan_clk  chain inputs, 0 to 7 lnk_clk, 8 core_clk
   scan_out     out   9       scan_clk  chain outputs
   ============ ===== ======= ========= ====================================================

After evt_pop the next event, if the FIFO holds one, is valid in the following
cycle, so one event per cycle can be taken. cnt_data shows the counter that
cnt_sel selected two cycles earlier.

4 Records and Events
====================

4.1 Record format
-----------------

A record is 128 bits. The fields are given below.

.. table:: Record fields

   ========== ========= ======================================================
   bits       field     meaning
   ========== ========= ======================================================
   [39:0]     ts        capture timestamp
   [42:40]    class     0 Idle, 1 M2S Req, 2 M2S RwD, 3 M2S BIRsp,
                        4 S2M NDR, 5 S2M DRS, 6 S2M BISnp, 7 reserved
   [46:43]    opcode    CXL.mem opcode of the class (table below)
   [49:47]    snoop     snoop type, 0 No-Op, 1 SnpData, 2 SnpCur, 3 SnpInv
   [51:50]    metafield 0 Meta0-State, 3 No-Op
   [53:52]    metavalue 0 Invalid, 2 Any, 3 Shared
   [69:54]    tag       16-bit Tag
   [81:70]    bitag     12-bit BITag
   [127:82]   line      line address A[51:6]; in an M2S BIRsp only line[1:0]
                        is used, as the LowAddr field (A[7:6])
   ========== ========= ======================================================

A block BISnp (BISnpCurBlk, BISnpDataBlk or BISnpInvBlk) snoops lines of the
aligned group of four whose address is line[45:2]. Its line[1:0] (A[7:6])
names them as given below.

.. table:: Lines of a block BISnp

   ============ ==================================================
   line[1:0]    lines snooped
   ============ ==================================================
   01           the lower two, line[45:2] followed by 00 and 01
   10           the upper two, line[45:2] followed by 10 and 11
   11           all four
   00           line[45:2] followed by 00 alone, as a line BISnp
   ============ ==================================================

CXL 3 reserves the code 00 for block opcodes. Every other BISnp, and a
block BISnp with code 00, snoops one line.

The opcodes that the partition decodes are listed below. Every other opcode
makes no event. A record with an undecoded opcode makes no event and changes
no table or counter.

.. table:: Decoded opcodes

   ============ ========================================================================
   class        opcodes
   ============ ========================================================================
   M2S Req      0 MemInv, 1 MemRd, 2 MemRdData, 3 MemRdFwd, 4 MemWrFwd, 8 MemSpecRd,
                9 MemInvNT, 10 MemClnEvct
   M2S RwD      1 MemWr, 2 MemWrPtl, 4 BIConflict
   M2S BIRsp    0 BIRspI, 1 BIRspS, 2 BIRspE, 4 BIRspIBlk, 5 BIRspSBlk, 6 BIRspEBlk
   S2M NDR      0 Cmp, 1 Cmp-S, 2 Cmp-E, 3 Cmp-M, 4 BIConflictAck
   S2M BISnp    0 BISnpCur, 1 BISnpData, 2 BISnpInv, 4 BISnpCurBlk, 5 BISnpDataBlk,
                6 BISnpInvBlk
   ============ ========================================================================

The M2S stream carries classes 0 to 3 and the S2M stream classes 4 to 6. A
record of another class on a stream makes no event and updates no table.

4.2 Events
----------

Each record makes at most one event, which covers one line or the lines of a
block BISnp. The mapping is given below.

.. table:: Record to event

   ===== ============ ======================================================================
   code  event        made by
   ===== ============ ======================================================================
   0     REQ_E        M2S Req with snoop SnpInv
   1     GRANT_S      S2M NDR Cmp-S whose Tag hits the request tracker; line from the tracker
   2     GRANT_E      S2M NDR Cmp-E whose Tag hits the request tracker; line from the tracker
   3     BISNP        S2M BISnp with a decoded opcode; lines from the record
   4     BIRSP_I      M2S BIRspI or BIRspIBlk that the BI table matches; lines from the table
   5     BIRSP_S      M2S BIRspS or BIRspSBlk that the BI table matches; lines from the table
   6     EVICT        M2S RwD MemWr or MemWrPtl with metafield Meta0-State and metavalue
                      Invalid; M2S Req MemClnEvct
   7     BIRSP_E      M2S BIRspE or BIRspEBlk that the BI table matches; lines from the table
   8     MARKER       written only when the partition has nothing else to write (section 6)
   ===== ============ ======================================================================

A host that answers with BIRspE or BIRspEBlk keeps the line in E, so BIRSP_E
takes nothing from an owner. MemClnEvct makes EVICT whatever its snoop type,
and with SnpData or SnpInv it also allocates a tracker entry.

An event of several lines leaves the partition as one event per line, in
ascending line order and one after another on evt_data, each with the
record's kind and timestamp. From there on each is an event of its own, with
its own verdict.

4.3 Tables of the partition
---------------------------

The request tracker has TRACKER_ENTRIES (32) entries of valid, Tag and line, and
the BI table has 16 entries of valid, BITag, line and pending lines. An entry
made by a block BISnp with code 01, 10 or 11 is a block entry, and its
pending lines are the lines that the BISnp snoops. An entry made by any other
BISnp has its one line pending. Their rules are listed below.

.. table:: Tracker and BI table rules

   ============================================== ===========================================================
   record                                         action
   ============================================== ===========================================================
   M2S Req with SnpData or SnpInv, Tag not held   allocates the lowest free entry; if none is free, counted
                                                  as untracked
   M2S Req with SnpData or SnpInv, Tag held       replaces the entry, counted as a Tag reuse
   M2S Req with another snoop type                no tracker action
   S2M NDR Cmp, Cmp-S, Cmp-E or Cmp-M, Tag held   frees the entry; Cmp-S and Cmp-E make their grant event
   S2M NDR Cmp-S or Cmp-E, no entry               counted as unmatched, no event
   S2M NDR Cmp or Cmp-M, no entry                 no action (it answers a write or an
                                                  untracked request)
   S2M BISnp, BITag not held                      allocates the lowest free entry; if none, counted as BI full
   S2M BISnp, BITag held                          replaces the entry, not counted
   M2S BIRspIBlk, BIRspSBlk or BIRspEBlk, BITag   frees the entry; its event covers the entry's pending lines
   held
   M2S BIRspI, BIRspS or BIRspE, BITag held by    frees the entry; its event covers the entry's line
   an entry that is not a block entry
   M2S BIRspI, BIRspS or BIRspE, BITag held by a  its event covers that line, which is no longer pending; the
   block entry, LowAddr names a pending line      entry is freed with its last pending line
   M2S BIRspI, BIRspS or BIRspE, BITag held by a  counted as BI unmatched, no event, entry unchanged
   block entry, LowAddr names no pending line
   M2S BIRsp, no entry                            counted as BI unmatched, no event
   ============================================== ===========================================================

A BIRsp matches when the row that it falls under makes an event. LowAddr k
names the line of the entry's group whose low two bits are k.

A BISnp that finds the BI table full still makes its BISNP event, since its
lines are in the record. Where an allocation and a match of the same Tag (or
BITag) arrive in the same cycle, on the two streams, the match finds the entry
that is being allocated and acts on it as on a held entry. In the tracker this
holds also when the request replaces a held entry: the match takes the new
line, frees the entry, and the reuse is counted. A request (a BISnp) that finds the tracker (the BI
table) full is counted as untracked (BI full) even when a completion (a BIRsp)
frees another entry in the same cycle.

4.4 Event data at the partition boundary
----------------------------------------

evt_data is {kind[3:0], ts[39:0], line[45:0]}, 90 bits, with one line in each
event. A MARKER carries the
newest timestamp that the link has shown and a line of zero.

5 Verdicts
==========

Every event that the merge releases leaves on the vrd_* ports exactly six
core_clk cycles after the cycle in which the merge's root chose it. Markers
make no verdict. At most one verdict is valid in a cycle.

The window holds 8,192 lines whose upper 33 address bits equal WINDOW_BASE. For
a line inside it, w is the low 13 bits of the line address. vrd_index is always
the low 13 bits of the line, and vrd_flags[OUTSIDE] says whether the line was
inside. An event outside the window, or a late one, is not checked and changes
no state.

The violation classes are given below.

.. table:: Violation classes

   ===== ============ ==================================================================
   code  name         condition
   ===== ============ ==================================================================
   0     none
   1     E_SHARED     GRANT_E to host h while a host other than h is a recorded sharer;
                      vrd_other is the lowest such host
   2     S_OWNED      GRANT_S to host h while the line is exclusive to a host other
                      than h; vrd_other is that host
   ===== ============ ==================================================================

vrd_other is 0 when vrd_class is 0.

The flags are given below. More than one can be set.

.. table:: Verdict flags

   ===== ============ ==================================================================
   bit   name         set when
   ===== ============ ==================================================================
   0     OUTSIDE      the line is outside the window
   1     LATE         the event is older than the newest timestamp released so far
   2     COMPETING    REQ_E from h while the line's pending-E slot holds another host
   3     UNSOLICITED  GRANT_E to h while the line's pending-E slot does not hold h
   4     NOT_SHARER   BISNP to h while h is not a sharer
   5     NO_SNOOP     BIRSP_I, BIRSP_S or BIRSP_E from h while h has no BISnp pending
   ===== ============ ==================================================================

The directory and pending-E updates follow the table of the design
specification. Two events on the same line, or on lines of the same directory
word, are checked and applied in the order in which the root released them,
whatever their spacing. The same holds for events on lines that share a
pending-E word (the same w[12:6]).

6 Ordering and Markers
======================

The partition orders the events of one lnk_clk cycle by timestamp, M2S first on
a tie. A cycle that makes no event writes a MARKER only when the FIFO is empty
as the write side sees it and the newest timestamp has advanced since the last
entry. An entry that finds the FIFO full is dropped and each of its events is
counted, in the counter of its slot. An event of several lines counts once.

The merge releases an event (ts, i) of link i only when every other live link
j has shown a timestamp t_j with (ts, i) ordered before (t_j, j), where pairs
are ordered by timestamp and then by link number. Equal timestamps therefore
go to the lower link. A link is absent while lnk_live is low or when its
partition has presented no event or marker (evt_valid low) for 256
consecutive core cycles, and it rejoins with its next event or marker. Both
record valids may be low in any cycle, for example when the front end has
stopped.

7 Register Map
==============

The AHB-Lite slave takes 32-bit accesses only (HSIZE = 2, word aligned). Any
other size, an unmapped address or a write to a read-only register gets an
ERROR response. Upper address bits above bit 11 are ignored. The registers are
listed below.

.. table:: Registers

   ============= ============== ====== ========== =============================================
   offset        name           access reset      content
   ============= ============== ====== ========== =============================================
   0x000         WINDOW_LO      RW     0          WINDOW_BASE[31:0], line address bits [44:13]
   0x004         WINDOW_HI      RW     0          bit 0: WINDOW_BASE[32], line address bit 45
   0x008         CONTROL        W      0          bit 0: write 1 to clear the log
   0x00C         STATUS         RO     \-         bit 0: sweep running; bits [15:8]: lnk_live
   0x010         LOG_COUNT      RO     0          violations since the last clear, saturating
   0x100+0x20N   LINKN_DROPPED  RO     0          events of link N dropped at a full FIFO, an
                                                  event of several lines counted once
   0x104+0x20N   LINKN_UNTRACK  RO     0          requests that found the tracker full
   0x108+0x20N   LINKN_UNMATCH  RO     0          Cmp-S and Cmp-E with no tracker entry
   0x10C+0x20N   LINKN_REUSE    RO     0          requests that replaced an entry of their Tag
   0x110+0x20N   LINKN_BIFULL   RO     0          BISnps that found the BI table full
   0x114+0x20N   LINKN_BIUNM    RO     0          BIRsps that the BI table does not match
   0x118+0x20N   LINKN_ORDER    RO     0          records older than one of an earlier cycle
   0x800+8i      LOG_LO(i)      RO     \-         log entry i, bits [31:0]
   0x804+8i      LOG_HI(i)      RO     \-         log entry i, bits [63:32]
   ============= ============== ====== ========== =============================================

A write to WINDOW_LO or WINDOW_HI starts a sweep, even with the value that
the register already holds. STATUS bit 0 reads 1 in every read whose address
phase begins at or after the fab_clk edge that completes a write of WINDOW_LO
or WINDOW_HI, until the sweep ends. CONTROL reads as zero, and bits [31:1] of
WINDOW_HI read as zero and are ignored on write. HTRANS BUSY is taken as IDLE,
and HBURST, HPROT and HMASTLOCK are ignored. A log entry is {zero[2:0],
other[2:0], class[1:0], host[2:0], index[12:0], ts[39:0]}. An entry i at or
above the number of stored entries reads zero. A read of a log entry waits,
with HREADYOUT low, while the violation queue uses the log SRAM.

An access to LOG_COUNT, STATUS or a log entry while the core domain is in
reset, and an access to a link's counters while lnk_live of that link is low
at any fab_clk edge of the transfer, gets an ERROR response. lnk_live falls
before a counter cleared by the link reset can reach cnt_data, so a counter
read that ends with OKAY returns the count from before the reset.

The wait states of each register, in fab_clk cycles with HREADYOUT low, are
given below. A summed counter register takes two more than a single counter,
because the second counter is registered before the 32-bit add.

.. table:: Wait states

   ==================================== ===================================================
   register                             wait states
   ==================================== ===================================================
   WINDOW_LO, WINDOW_HI, CONTROL        0
   STATUS, LOG_COUNT                    1
   UNTRACK, UNMATCH, REUSE, BIFULL,     2
   BIUNM
   DROPPED, ORDER                       4
   LOG_LO, LOG_HI                       2 with the violation queue idle, at most 130
   ==================================== ===================================================

An ERROR response takes its two cycles after the register's wait states,
except that a log entry read gets it after the first wait state in which it
finds the core domain in reset. A
wrong size, an unmapped address or a write to a read-only register gets it
with no wait state before it.

A violation that arrives in the same core_clk cycle as a log clear becomes the
first entry of the new log. The violation queue has priority for the log SRAM
and at most one violation arrives per cycle, so a queued violation is always
written in the next cycle and the queue holds one entry. HRDATA is not reset
and is unknown until the first read.

8 Resets
========

Each domain has an active-low reset that is synchronized in every domain that
it must clear. The synchronized reset clears control state only: valid bits,
pointers, state machines and counters. What each reset does alone is given
below.

.. table:: Reset of one domain

   ============== ===========================================================================
   reset          effect
   ============== ===========================================================================
   lnk_rst_nN     clears link N's input stage, tracker, BI table, counters and FIFO (both
                  ends); lnk_live N falls until the FIFO handshake ends; the merge treats
                  link N as absent
   core_rst_n     clears the merge, the banks, the verdict path, the log count and the
                  read end of all eight FIFOs, and the write ends through each partition's
                  handshake; a sweep runs when it ends
   fab_rst_n      returns the registers to their reset values. The zero window takes
                  effect, and its sweep starts, when the fab reset ends. Until then the
                  core keeps the old window and goes on checking.
   ============== ===========================================================================

Records that arrive while a link's FIFO write end is in reset are tracked but
their entries are discarded without being counted. The write end leaves reset
before lnk_live rises, so every record taken at the pins after lnk_live rises
reaches the FIFO. A link reset can end an event of several lines after any
of its lines: the lines that the merge has taken get their verdicts, and the
rest are discarded without being counted.

A reset ends at the second rising edge of its own clock after its pin rises,
when the synchronizer releases the logic. A port takes its first transfer in
the cycle that follows. An AHB transfer that starts in the two fab_clk cycles
before the fab reset ends is held with HREADYOUT low until it ends, and is
then completed. HREADYOUT can stay low until the fourth rising edge of
fab_clk after fab_rst_n falls, from power-up or from a transfer in progress,
and is high from then until the reset ends, apart from a transfer held in the
two cycles before the reset ends.

A reset must stay asserted for at least the length given below, which covers
the two-flop synchronizers and the FIFO handshake between lnk_clk and core_clk
from any start state. A shorter pulse leaves the result undefined.

.. table:: Minimum reset lengths

   ============== ========== ==========================================================
   reset          minimum    reason
   ============== ========== ==========================================================
   lnk_rst_nN     11 ns      4 core_clk and 4 lnk_clk periods of handshake, one period
                             of synchronizer quantization, 1 ns of margin, at the
                             slowest lnk_clk period of 1.0003 ns
   core_rst_n     11 ns      the same handshake, seen from the core side
   fab_rst_n      6 ns       three fab_clk periods through the fab_clk synchronizer
   all together   11 ns      the longest of the three
   ============== ========== ==========================================================

After a link reset ends, lnk_live rises within 17 ns, and after a core reset
within 13 ns. After a core reset or a window write the merge holds until the
banks have drained and the 256-cycle sweep has ended (STATUS bit 0 low). The
root chooses no event from the second core_clk edge after the fab_clk edge
that completes a window write until the sweep ends. Events that it chose in
earlier cycles are checked against the old window.
