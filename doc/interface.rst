Baddeck-WPE interface
=====================

Baddeck-WPE meets the motion-estimation partition on its north edge, with a pixel stream in and a record
bus out, both on the compute clock ``clk``. It meets the chip fabric on its west edge with an AHB-Lite
slave on ``hclk``. The arithmetic behind the record and the port budgets are given in the Baddeck-WPE
specification, sections 4 and 10.

1 Ports
-------

The ports of ``wpe`` are listed below with their clock and edge.

=============== ===== ===== =========== ====== ================================================
Port            Dir   Width Clock       Edge   Function
=============== ===== ===== =========== ====== ================================================
``clk``         in    1                 West   Compute clock, 680 ps
``rst_n``       in    1     async       West   Compute reset, active low
``hclk``        in    1                 West   Fabric clock, 2 ns
``hresetn``     in    1     ``hclk``    West   Fabric reset, active low, released on ``hclk``
``px_data``     in    256   ``clk``     North  Sample pairs of one 4x4 block (section 2)
``px_region``   in    12    ``clk``     North  Region tag
``px_plane``    in    2     ``clk``     North  Plane: 0 luma, 1 Cb, 2 Cr, 3 never valid
``px_ref``      in    2     ``clk``     North  Reference index
``px_valid``    in    1     ``clk``     North  Beat offered
``px_ready``    out   1     ``clk``     North  Beat accepted when ``px_valid`` is high
``rec_data``    out   192   ``clk``     North  Record (section 4)
``rec_valid``   out   1     ``clk``     North  Record transferred
``rec_ready``   in    1     ``clk``     North  Consumer ready, one cycle ahead
``hsel``        in    1     ``hclk``    West   Slave select
``haddr``       in    12    ``hclk``    West   Byte address, bits 11:2 decoded
``htrans``      in    2     ``hclk``    West   Transfer type, bit 1 marks a transfer
``hwrite``      in    1     ``hclk``    West   Write
``hsize``       in    3     ``hclk``    West   Ignored, every access is a word
``hwdata``      in    32    ``hclk``    West   Write data
``hready``      in    1     ``hclk``    West   Previous transfer complete on the bus
``hreadyout``   out   1     ``hclk``    West   Always 1 (no wait states)
``hrdata``      out   32    ``hclk``    West   Read data
``hresp``       out   1     ``hclk``    West   Always 0 (OKAY)
``scan_en``     in    1     static      West   Scan shift and clock-gate test enable
``scan_in``     in    8     scan        West   Scan chain inputs, chain 7 on ``hclk``
``scan_out``    out   8     scan        West   Scan chain outputs, chain 7 on ``hclk``
=============== ===== ===== =========== ====== ================================================

In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unused, because the chains are stitched in the
layout.

2 Pixel stream
--------------

A beat transfers in every ``clk`` cycle in which ``px_valid`` and ``px_ready`` are both high. The port
holds a two-entry queue. Its second entry is the port register, whose flops take ``px_data``,
``px_region``, ``px_plane``, ``px_ref`` and ``px_valid`` at every edge at which ``px_ready`` is high, with
no logic in front of them, and the first entry (the head) loads only from the port register. A beat that
transfers at edge t is in the head after edge t+1 at the earliest and reaches a lane group at t+2, one
cycle later than at release 1.2.

``px_ready`` is the AND of two flops. The first loads 0 at every edge at which ``core_rst``, the
synchronised compute reset, is high, and at any other edge it loads "the head or the port register will
be free after this edge, or the head will be popped in the next cycle". The pop is foreseen from the
ingest sequencer's next state, the buffer manager's next free-slot flag, the record's next pending flag
and ``rec_ready``, so ``rec_ready`` reaches this flop's input through logic. Since ``px_valid`` feeds no
logic, every cycle in which ``px_ready`` is high counts as a transfer for this rule, so after such a cycle
without a beat ``px_ready`` can stay low one cycle longer than the queue needs. The second flop is
``ports_open`` (section 8.1). ``px_ready`` thus
changes only just after ``clk`` edges, and the queue cannot overflow. ``px_ready`` does not rise before the
queue and the logic behind it are out of reset.

``px_valid`` may rise and fall in any cycle, and the data and sideband need to be valid only while
``px_valid`` is high. A beat offered while ``px_ready`` is low is not taken, and the source may hold it
or withdraw it. The lane groups drain G beats every four cycles (two at G = 2), so ``px_ready`` falls
whenever the source offers more. It also falls while ingest waits for a free slot, while a short RR is
completed with zero beats, during a stall on the record bus and during a compute reset.

Without the foreseen pop, the port would close for a cycle after every cycle in which the head was popped
with the port register full. At G = 3 that gives three beats in five cycles (160 cycles per RR, measured
158.94 on the workload run), and at G = 2 it costs cycles after every stall and source gap: the
back-pressure run with seed 1 ends at cycle 6,868 without it and 6,661 with it, the end cycle of the
queue before the port register. The rule above still costs a few cycles under back-pressure (17.7 cycles
a run on average over seeds 1 to 200 at G = 2) and none on a stream without gaps.

The fields of a beat are listed below. Pair i is the sample at row r and column c of the 4x4 block,
with i = 4r + c.

================ ============== ==============================================
Port             Bits           Content
================ ============== ==============================================
``px_data``      16i+7..16i     Current sample of pair i (y)
``px_data``      16i+15..16i+8  Reference sample of pair i (x)
``px_region``    11:0           Region tag
``px_plane``     1:0            0 luma, 1 Cb, 2 Cr, 3 never valid
``px_ref``       1:0            Reference index
================ ============== ==============================================

A region-reference (RR) is 96 consecutive beats, 64 luma blocks, then 16 Cb and 16 Cr blocks, all with
one tag and reference index. Consecutive RRs differ in tag or reference index. The order of the blocks
within a plane is free, since no result depends on it.

3 Record bus
------------

The record bus has a ready latency of one cycle. ``rec_ready`` is registered at the port, and
``rec_valid`` is the AND of the pending flag, the registered ``rec_ready`` and ``ports_open``, all flops.
``rec_valid`` is therefore high in cycle t only if ``rec_ready`` was high in cycle t-1.

- A record is transferred in every cycle in which ``rec_valid`` is high. The consumer must take it, even
  if it lowers ``rec_ready`` in that cycle.
- Each record is presented in one cycle only. ``rec_data`` holds the record while it is pending and is
  valid whenever ``rec_valid`` is high.
- One record leaves per RR, in RR order.
- While a record is pending and ``rec_ready`` is low, the datapath stalls, and the pixel stream stops
  once the FIFO is full.

4 Record layout
---------------

The fields of ``rec_data`` are listed below, least significant bit first. W, O and O0 are two's
complement values.

=============== ==========================================================================
Bits            Field
=============== ==========================================================================
11:0            Tag, ``px_region`` of the RR
13:12           Reference index, ``px_ref`` of the RR
14              Error (section 5)
15              Fade
16              Flash
17              Flat, luma
18              Flat, Cb
19              Flat, Cr
20              SATD saturation, any of the nine SATD means above 2047 before the limit
28:21           W, luma
36:29           W, Cb
44:37           W, Cr
52:45           O, luma
60:53           O, Cb
68:61           O, Cr
76:69           O0, luma
84:77           O0, Cb
92:85           O0, Cr
103:93          SATD, identity row, luma
114:104         SATD, identity row, Cb
125:115         SATD, identity row, Cr
136:126         SATD, offset-only row, luma
147:137         SATD, offset-only row, Cb
158:148         SATD, offset-only row, Cr
169:159         SATD, full-fit row, luma
180:170         SATD, full-fit row, Cb
191:181         SATD, full-fit row, Cr
=============== ==========================================================================

The SATD field of candidate row r (0 identity, 1 offset-only, 2 full fit) and plane p starts at bit
93 + 11*(3r + p).

5 Region-reference framing
--------------------------

The block frames the stream by a position counter and resynchronises on the sideband by the rule
below. Positions 0 to 63 are luma, 64 to 79 Cb and 80 to 95 Cr.

- Position 0 always starts a new RR with the tag and reference index of its beat.
- A beat arriving at a position k > 0 whose ``px_region`` or ``px_ref`` differs from the previous
  accepted beat's ends the current RR early. Positions k to 95 are filled with zero beats (all 256 bits
  0), the RR's error flag is set, and the beat then starts the next RR at position 0.
- A beat whose ``px_plane`` differs from the plane of its position sets the RR's error flag only, and
  its data are used as they are.
- When more than 96 beats carry one tag and reference index, beat 97 starts a new RR at position 0 with
  the same tag and reference index, and the next beat that differs normally ends that RR early.
- Zero beats are real beats for the statistics, the histograms and the SATD.
- A record's error flag is set when any beat of its RR had the wrong plane or the RR ended early. Each
  record sent with the flag set sets STATUS.ERROR and increments ERRORS, although ERRORS can miss one
  sent just before a compute reset (section 8.1).

The table below shows what the producer sees for each kind of malformed stream.

=============================== ============================================================================
Stream                          Records
=============================== ============================================================================
Short RR, next RR follows       A record of the short RR with the error flag, then the next RR as usual.
                                ``px_ready`` falls once the queue fills while zero beats are fed.
Long RR (97 beats)              A record of the first 96 beats, then a record with the same tag and reference
                                index and the error flag for the RR that beat 97 starts.
Beat with the wrong plane       The RR's record with the error flag, computed from the data as received.
Stream stops inside an RR       No record until the RR is complete. The datapath stalls meanwhile.
Compute reset                   No record of any RR whose record has not been sent when the ports close
                                (section 8.1). Besides the RR cut in ingest, up to three complete RRs
                                can be lost, one in the fit, one in its candidate pass and one whose
                                record waits behind a low ``rec_ready``. The first beat after the reset
                                starts an RR at position 0, and if the producer carries on with the cut
                                RR, that RR is ended early by the next one and flagged.
=============================== ============================================================================

6 Register file
---------------

6.1 Protocol
~~~~~~~~~~~~

The slave has no wait states and always answers OKAY. An access is taken in its address phase when
``hsel``, ``htrans[1]`` and ``hready`` are all high. A write takes ``hwdata`` in the data phase that
follows and updates the register at the end of it. ``hrdata`` is valid in the data phase of a read and
shows the register's value in that cycle. ``hsize`` is ignored and every access is taken as a word, so a
byte or halfword write writes the whole register. Only ``haddr[11:2]`` is decoded. Unmapped addresses
read 0 and ignore writes, and writes to read-only fields are ignored.

6.2 Register map
~~~~~~~~~~~~~~~~

The registers and their fields are listed below. The last two columns give the value after each reset
alone, and a field that a reset leaves unchanged is marked "kept". After both resets each field has the
value of the ``hresetn`` column, except the counters, which are 0.

======== =========== ====== ============= ====== ========================== ========================
Offset   Register    Bits   Field         Access After ``hresetn``          After ``rst_n``
======== =========== ====== ============= ====== ========================== ========================
0x000    ID          31:8   IDENT         RO     0x575045 ("WPE")           0x575045
\                    7:3    reserved      RO     0                          0
\                    2      WIDE_MEMORY   RO     1 at ``wpe_w128``, else 0  1 at ``wpe_w128``, else 0
\                    1:0    LANE_GROUPS   RO     G (2)                      G (2)
0x004    T_FADE      11:0   T_FADE        RW     0x080                      kept
\                    31:12  reserved      RO     0                          0
0x008    T_FLASH     11:0   T_FLASH       RW     0x200                      kept
\                    31:12  reserved      RO     0                          0
0x00C    STATUS      0      ERROR         W1C    0                          kept
\                    1      SYNC_BUSY     RO     1 until the defaults are   1 until the values are
                                                 sent                       sent again
\                    31:2   reserved      RO     0                          0
0x010    RECORDS     15:0   RECORDS       RO     kept                       0
\                    31:16  reserved      RO     0                          0
0x014    ERRORS      15:0   ERRORS        RO     kept                       0
\                    31:16  reserved      RO     0                          0
0x018 to unmapped    31:0                 RO     0                          0
0xFFC
======== =========== ====== ============= ====== ========================== ========================

The ID register reads 0x57504502 at G = 2 (``wpe``), 0x57504503 at G = 3 (``wpe_g3``) and 0x57504506 at
G = 2 with two rows to a memory word (``wpe_w128``). The fields behave as follows.

- T_FADE and T_FLASH are the unsigned thresholds of the classification (Baddeck-WPE specification,
  section 4.3). A write marks both values for sending to the compute side, and the fit samples the
  compute side's copy once per RR, when that RR's classification starts: at the 14th to 17th step
  (G = 2) or the 14th to 16th step (G = 3) after the edge at which the RR's last luma beat, position
  63, is taken at the port, the last of these in a stream without gaps. For an RR ended early at a
  position k of 63 or less, whose position 63 is a zero beat (section 5), count from (64 - k)*4/G
  steps, rounded up, after the edge at which its last beat is taken, plus every step after that edge
  in which ingest still feeds the zero fill of an earlier RR. Counted so, such an RR can take the
  thresholds a step or two before the 17th (G = 2) or 16th (G = 3) step even in a stream without gaps.
- SYNC_BUSY is 1 from the end of a threshold write, or from a reset, until the compute side holds the
  register file's values and the handshake is back at rest, with the request and the acknowledge low on
  both sides. Once SYNC_BUSY reads 0 after a write, every RR whose classification starts later uses the
  written values, and the next write starts a whole transfer. Section 6.3 gives the timing.
- ERROR is set by every record sent with the error flag, and a write of 1 to bit 0 clears it. A record
  with the error flag sent up to edge A+1 of a compute reset sets it too, also where ERRORS never counts
  that record (section 8.1). The clear of the counts by a compute reset does not set it.
- RECORDS counts the records sent and ERRORS those sent with the error flag, both modulo 2^16. A read
  counts a record sent at a ``clk`` edge if its data phase begins at the fourth ``hclk`` edge after that
  edge or later. ERROR is set at the ``hclk`` edge at which ERRORS advances, or one edge earlier, because
  the record's error flag also crosses in a synchroniser of its own.

6.3 Threshold transfer timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges here are ``hclk`` edges. A threshold write ends at edge e, the end of its data phase, and a read of
STATUS returns the state after the edge at which its data phase begins. A transfer starts only from
rest, at the first edge at which values are marked, so no sooner than e + 1. The request passes two
``clk`` flops into the acknowledge, which therefore rises after the edge that raised the request, and
the acknowledge passes two ``hclk`` flops, so the request falls no sooner than three edges after it rose.
Its fall returns the same way, and the handshake is back at rest no sooner than the fifth edge after the
transfer started, whatever the ``clk`` period. The next transfer can start one edge later.

The table below gives the last edge up to which SYNC_BUSY must read 1, and the edge from which it
reads 0 at the latest where no other write or reset follows; where several rows apply, the later edge
holds. After a single write made at rest, SYNC_BUSY reads 0 from edge e + 6 when three ``clk`` periods
are shorter than one ``hclk`` period (625 ps), and from e + 6 to e + 8 at 680 ps, where either
direction can take one edge more. The last column also counts a late resolution in each of the four
synchronisers, where an input changes in the aperture of its first stage, so that a transfer started
at edge s is back at rest by edge s + 9 at either period.

=============================================== ============= ======================================
Writes or reset before the read                 Reads 1 up to Reads 0 from, at the latest
=============================================== ============= ======================================
Any write, ending at edge e                     e + 5         e + 10 after a read of 0 and no write
                                                              or reset since, else e + 19
After a read of 0 and no reset since, a write   e1 + 11       e1 + 20, or e2 + 10 where that is
ending at e1 and another ending at e2 = e1 + 1                later
or later
A compute reset, edge b of section 8.1          b + 6         b + 14
A fabric reset, whose last edge with            f + 5         f + 18
``hresetn`` low is f
=============================================== ============= ======================================

The second row holds because the first write finds the handshake at rest and starts its transfer at
e1 + 1, which does not carry the later write, and the later write's transfer starts only after the first
is back at rest.

7 Requests that meet
--------------------

The table below gives the outcome wherever two requests can meet on one address or resource, and says
where their order is free.

=========================================== ===============================================================
Requests                                    Outcome
=========================================== ===============================================================
A write of 1 to STATUS bit 0 and a new      The set wins, and ERROR stays 1.
error in the same ``hclk`` cycle
Two error records less than 21 ns apart, a  ERROR may stay 0 after the reset. Only the first of the two is
write of 1 to STATUS bit 0 after the first  held for ERROR, and the second reaches it only through ERRORS,
has set ERROR, and ``rst_n`` falling within whose count the reset can clear (section 8.1).
about 2 ns of the second
A write to T_FADE or T_FLASH while a        The register takes the new value at once and reads it back.
threshold transfer is in flight             The current transfer completes with the values it carries, and
                                            the new value is sent in the next transfer.
Several threshold writes during one         The values held when the next transfer starts are sent, and
transfer                                    earlier ones may not reach the compute side.
T_FADE and T_FLASH written one after        They reach the compute side in one transfer or in two. An RR
the other                                   classified between two transfers uses the new T_FADE with the
                                            old T_FLASH.
New thresholds captured at the edge at      That RR uses the values held before the edge, and the new
which an RR's classification starts         values apply from the next RR.
A read directly after a write to the        The read returns the written value.
same register
A read of RECORDS or ERRORS while the       The old or the new count, never a mix of the two.
count changes
SRAM: ingest writes one slot while the      Always different macros, by the slot map. No macro is
candidate pass reads another                written and read in one cycle.
Record: the next record completes in the    The next record is loaded at the edge that ends the send and can
cycle in which the pending one is sent      be presented from the following cycle.
Record: the next record completes while     The datapath stalls until the pending record has been sent, so
the pending one waits for ``rec_ready``     no record is overwritten.
Descriptor entry written by ingest (tag,    Both writes take effect. An error of an RR's first beat leaves
reference, error) and by the fit            the error flag set.
``px_valid`` high while the queue is full   ``px_ready`` is low, no beat is taken, and the queue does not
                                            overflow.
``rst_n`` falls during an AHB access        The access completes as usual. A counter read returns the old
                                            count or 0. A threshold write is kept and sent after the
                                            compute reset.
``hresetn`` falls during a pixel or record  Neither stream is affected. A threshold transfer in flight
transfer                                    completes, and the defaults follow it.
``rst_n`` and ``hresetn`` released in       The order is free. Each domain starts as section 8 describes.
either order
=========================================== ===============================================================

8 Resets
--------

A reset of one domain alone leaves the other running, and no port takes a transfer while the logic
behind it is in reset. An access offered in the first cycle in which a port is open again after its
reset is taken.

8.1 Compute reset
~~~~~~~~~~~~~~~~~

``rst_n`` is asynchronous to both clocks. It must stay low for at least five ``clk`` periods plus two
``hclk`` periods (7.4 ns in ``func``), with both clocks running. Edge A is the first ``clk`` edge at
which the synchroniser's first stage holds ``rst_n`` low, which is the first edge after the fall or, when
the fall meets that edge's aperture, the next one. Edge B is the same for the rise. The table below
gives the events in the compute domain.

=============== ============================================================================
``clk`` edge    Event
=============== ============================================================================
A+1             ``px_ready`` and ``rec_valid`` fall. A beat or a record whose transfer ends
                at this edge is the last one taken.
A+2             ``core_rst`` rises.
A+3             The ``clk`` registers are cleared and stay cleared while ``core_rst`` is
                high. This covers the queue, the framing position, the lanes and histograms,
                the fit, the descriptor table, the candidate rows, the pending record, the
                counters, and the compute-side thresholds, which return to their defaults.
B+2             ``core_rst`` falls.
B+3             ``px_ready`` rises, at the first edge at which its flop finds ``core_rst`` low.
B+4             The first beat can transfer, and it starts an RR at position 0.
=============== ============================================================================

Every RR whose record has not been sent at edge A+1 or earlier is discarded, and no record is made of
it. Besides the RR in ingest, which the reset cuts, these can be up to three complete RRs: one in the
fit, one in its candidate pass and one whose record waits in the record register behind a low
``rec_ready``. A record sent at A+1 counts as sent, and the count is then cleared.

In the fabric domain, edge a is the first ``hclk`` edge at which the synchroniser's first stage holds
``rst_n`` low, and edge b the same for the rise. The table below gives the events there.

=============== ============================================================================
``hclk`` edge   Event
=============== ============================================================================
a+2             RECORDS and ERRORS read 0 from here on while the reset is seen, and
                SYNC_BUSY reads 1. The threshold request is forced low.
b+2             The copies follow the compute counts again, which start from 0. The register
                file sends its current thresholds once the compute side has dropped its
                acknowledge.
=============== ============================================================================

Reads before a+2 return the old counts, never a mix. A record sent shortly before the copies are
cleared may never reach them. The compute counters change one ``clk`` edge after a record is sent, and
the new count then passes two ``hclk`` stages, as ``rst_n`` does. When the first ``hclk`` edge that
samples the new count is edge a or later, the copy is cleared at the edge at which it would have taken
the count, so RECORDS and ERRORS do not advance for the record. This can happen to a record sent
within about one ``hclk`` period (2 ns) before ``rst_n`` falls, and to any record sent at edge A or A+1.

STATUS.ERROR is not cleared by the compute reset, and every record with the error flag sent up to edge
A+1 sets it, whether or not ERRORS counts it. The error flag of a sent record is held in a ``clk``
register that the compute reset does not clear, and passes to ``hclk`` by a handshake of its own. ERROR
is set within 10 ns of the record's edge, and no sample taken while the counts are cleared can set it.

T_FADE and T_FLASH keep their values, AHB accesses are taken as usual throughout, and a threshold
write made during the compute reset is sent when the reset ends. The transfer of the
thresholds completes within 20 ns of the rise of ``rst_n`` in ``func``, while the first RR after the
reset starts its classification no sooner than 256/G cycles (85 cycles, or 58 ns, at G = 3) after its
first beat. That RR is therefore classified with the register file's values.

8.2 Fabric reset
~~~~~~~~~~~~~~~~

``hresetn`` is synchronous to ``hclk`` and acts at every ``hclk`` edge at which it is low.

- T_FADE and T_FLASH return to 0x080 and 0x200, STATUS.ERROR clears and the values are marked for
  sending.
- The held error flag of section 8.1 is cleared, and it takes no record sent before the second ``clk``
  edge after the first ``hclk`` edge with ``hresetn`` high, or before the third where the acknowledge's
  synchroniser resolves late: at 680 ps up to about 3.4 ns after the last edge with ``hresetn`` low, or
  4.0 ns. Around a fabric reset ERROR is therefore set only through ERRORS, as the last item but one
  says, and an error record sent less than about three ``hclk`` periods before ``hresetn`` rises may set
  it after the release.
- A transfer whose address phase or data phase ends at such an edge is dropped, so a write in that data
  phase is lost. ``hreadyout`` stays 1 and ``hresp`` stays 0.
- A threshold transfer in flight completes with the values it carries, and a transfer of the defaults
  follows. RRs classified before the defaults arrive use the earlier values.
- RECORDS and ERRORS keep following the compute counts, and their reload does not set STATUS.ERROR.
- The compute domain, the pixel stream and the record bus go on unchanged.

An access whose address phase is the first cycle after ``hresetn`` rises is taken.

8.3 Both resets
~~~~~~~~~~~~~~~

At power-up both resets are asserted together with both clocks running. ``rst_n`` must then stay low
as section 8.1 requires, and ``hresetn`` for at least four ``hclk`` edges (8 ns), so that the held error
flag and its handshake, which only ``hresetn`` brings to a known state, hold known values when it rises.
After both have ended, the counters read 0, STATUS.ERROR reads 0, the thresholds hold their defaults,
and SYNC_BUSY reads 1 until the defaults have been sent.

9 Pin placement
---------------

9.1 North edge
~~~~~~~~~~~~~~

The north edge follows the pin order of the motion-estimation partition, whose floorplan is already
fixed. Current and reference samples interleave per pixel with bit 0 at the west end, and the record bus
follows them. The 468 pins are listed below from the west end, one pin for each bit.

=============== ============================================
Positions       Pins
=============== ============================================
0 to 255        ``px_data[0]`` to ``px_data[255]``
256 to 267      ``px_region[0]`` to ``px_region[11]``
268 to 269      ``px_plane[0]``, ``px_plane[1]``
270 to 271      ``px_ref[0]``, ``px_ref[1]``
272             ``px_valid``
273             ``px_ready``
274             ``rec_ready``
275             ``rec_valid``
276 to 467      ``rec_data[0]`` to ``rec_data[191]``
=============== ============================================

Every north pin is drawn on M5, 0.024 um wide and 0.432 um deep from the edge, centred on an M5 track
(0.048 um pitch). The 468 pins spread over the core's 239.98 um at a nominal pitch of 0.513 um, so that
neighbouring centres lie 0.480 or 0.528 um apart. The North-edge pin table gives each pin's position,
name, centre from the block's west edge, layer, width and depth, as generated from the routed layout.

This list is written for acceptance by the owner of the motion-estimation partition, and that acceptance
is open.

9.2 West edge
~~~~~~~~~~~~~

The west edge holds the 107 pins listed below. No neighbour fixes their order, so their positions are
set by the floorplan and given in the LEF.

==================== ===================================================================== =====
Group                Pins                                                                  Count
==================== ===================================================================== =====
AHB-Lite inputs      ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,                  52
                     ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
AHB-Lite outputs     ``hreadyout``, ``hrdata[31:0]``, ``hresp``                               34
Clocks and resets    ``clk``, ``rst_n``, ``hclk``, ``hresetn``                                  4
Scan                 ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                          17
==================== ===================================================================== =====
