Baddeck-WPE specification
=========================

Baddeck-WPE estimates weighted-prediction parameters and detects fades and flashes for the lookahead
chip of a broadcast encoder. It is one hard macro in the ASAP7 kit, and the chip carries two instances.
One layout is signed off at two grades of its compute clock (section 2.1). At 1.6 GHz each instance
serves 17 channels of 2160p60, and at 1.47 GHz 15 channels, analysed at half resolution (1920x1080)
against four references. Ports, protocols, the record layout and the registers
are specified in the Baddeck-WPE interface document.

1 Function
----------

The motion-estimation partition streams paired 4x4 blocks of 8-bit samples, current and
motion-compensated reference, on a 256-bit valid/ready stream with region, plane and reference
sideband. A region is 32x32 luma samples plus two 16x16 chroma blocks, and one region taken against one
reference is a region-reference (RR). For each RR the block

- accumulates sums, squares and cross products per plane, and 32-bin luma histograms of both pictures,
- solves the least-squares gain and offset of each plane in exact integer arithmetic, with the weight
  rounded to denominator 64 and the offset to 8-bit units,
- flags a fade or a flash by matching the current histogram against the reference histogram remapped
  through the fit, against two programmed thresholds,
- weights the buffered reference samples three ways (identity, offset-only and full fit) and sums the
  halved 4x4 Hadamard SATD of each candidate per plane,
- returns one 192-bit record to the same partition.

An AHB-Lite slave on the fabric clock holds the thresholds, a status register and two record counters.

The main figures of the block are listed below. The cell count is the synthesized one of section 12.

=================== ======================================================
Figure              Value
=================== ======================================================
Compute clock       1.6 GHz (625 ps) or 1.47 GHz (680 ps) at SS, 0.63 V, 100 C
Fabric clock        500 MHz, asynchronous to the compute clock
Throughput          one RR every 384/G cycles, 192 at G = 2
Lane groups (G)     2 in ``wpe``, 3 in ``wpe_g3`` (section 15), 1 to 3 in the RTL
SRAM macros         6G ``fakeram_256x64``, 12 at G = 2
Cells               55,168 synthesized at G = 2 (frozen netlist)
Outline             fixed, 244.30 x 113.40 um die, 239.98 x 109.08 um core
Layers              signals on M1 to M7, power grid on M8 and M9
Static IR drop      at most 3% per rail, 2% of it the block's share
SLVT cells          at most 32% of cells
=================== ======================================================

2 Throughput
------------

A picture at half resolution is 60 regions wide and 34 high, since the partial last row (1080/32 =
33.75) counts whole, which gives 2040 regions. An instance serving N channels of 2160p60 against four
references therefore receives 2040 x 60 x N x 4 RRs per second, and the compute clock sets how many
cycles it has for each (section 2.1).

An RR is 1536 sample pairs (1024 luma and 2 x 256 chroma), carried as 96 beats of 16 pairs. A lane
group presents one row of four pairs per cycle, so a beat occupies it for four cycles and a whole RR for
384 cycles. With G lane groups an RR takes 384/G cycles, and the stream must deliver G beats every four
cycles. The table below gives the figures for each G.

=== ============= ========================== ========================== ============== ===========
G   Cycles per RR Margin at 1.6 GHz (192.2)  Margin at 1.47 GHz (200.2) Beats a cycle  SRAM macros
=== ============= ========================== ========================== ============== ===========
1   384           none (misses)              none (misses)              0.25           6
2   192           0.1%                       4.1%                       0.5            12
3   128           33%                        36%                        0.75           18
=== ============= ========================== ========================== ============== ===========

``LANE_GROUPS`` (G) is 2. The workload run of the testbench prints the sustained figure as
``FIGURE cycles_per_region_reference N``, the cycles between the first and the last record divided by
the number of records less one, without back-pressure, rounded to whole cycles. A figure of 192.3 would
read 192 and still miss 17 channels, so ``make throughput`` reads the run's record count and cycle span
and holds the exact ratio to 192.23.

2.1 Grades
~~~~~~~~~~

The block has one RTL, one netlist and one layout, signed off at the two grades listed below. The
chip runs an instance at either grade at both of its sites, and nothing but the compute clock's
period differs between them.

============================== ============================= =============================
Figure                         1.6 GHz grade                 1.47 GHz grade
============================== ============================= =============================
``clk`` period                 625 ps                        680 ps
Channels of 2160p60            17                            15
RRs per second                 8,323,200                     7,344,000
Cycles available per RR        192.2                         200.2
Limit on the bench figure      192, and 192.23 exact         200
Sign-off configuration         ``signoff/wpe_1g6.toml``      ``signoff/wpe.toml``
Design file                    ``design_1g6.json``           ``design.json``
============================== ============================= =============================

Each channel count is the largest that the clock carries at G = 2: 1.6e9 / 8,323,200 = 192.23 cycles
and 1.47e9 / 7,344,000 = 200.2 cycles, against 192 used. Eighteen channels at 1.6 GHz would leave 181.6
cycles. Every other limit (uncertainty, shift at 5 ns, port budgets in ns, IR drop, layers, cells, SRAM
power, die) is the same at both grades, and power is held to 88.7 mW at TT at each. Synthesis, the layout
flow and the own checks work at 625 ps, the tighter period. Hold, IR drop, area and the physical
checks do not depend on the grade. Setup, power and the clock-crossing bounds are given per grade.

3 Units and data flow
---------------------

The block is built from the units below, one module each. The cell figures are estimates taken before
any synthesis and hold until the trial synthesis.

====================== ========================== ============================================== ============
Unit                   Module                     Function                                       Cells (est.)
====================== ========================== ============================================== ============
Stream port            ``wpe_stream_port``        Two-entry beat FIFO, ``px_ready``, framing,    2,000
                                                  dealing of beats to the lane groups
Step control           ``wpe_step``               Step enable, replicated per floorplan region   500
Buffer manager         ``wpe_buffer_manager``     Slot rotation, SRAM address and control        3,000
                                                  registers, read-data registers
Lane group (x G)       ``wpe_lane_group``         Beat register, four statistics lanes, two      23,000 each
                                                  histograms, six SRAMs, three candidate rows
Statistics lane (x 4)  ``wpe_stat_lane``          Sum, square and cross product of one sample    in group
                                                  pair per cycle
Histogram (x 2)        ``wpe_histogram``          32-bin luma counters, current or reference     in group
Candidate row (x 3)    ``wpe_candidate_row``      Weighting, difference, 4x4 Hadamard, halved    in group
                                                  SATD, sums per plane
Fit and classify       ``wpe_fit``                Merge of group sums, exact least-squares       14,000
                                                  solve, rounding, histogram remap, fade and
                                                  flash, descriptor table
Record                 ``wpe_record``             SATD fields, record register, ``rec_valid``    1,500
Register file          ``wpe_ahb_regs``           AHB-Lite slave on ``hclk``, thresholds,        2,500
                                                  status, counters, crossings
Arithmetic parts       ``wpe_booth_encoder``,     Booth digits, radix-4 Booth multiplier,        in lanes
                       ``wpe_booth_multiplier``,  carry-save tree, 4-point Hadamard stage        and rows
                       ``wpe_csa_tree``,
                       ``wpe_hadamard4``
Wrappers               ``wpe_sram_256x64``,       SRAM with step clock gate, integrated clock
                       ``wpe_clock_gate``,        gate with test enable, two-flop synchroniser,
                       ``wpe_sync``,              reset synchroniser
                       ``wpe_reset_sync``
====================== ========================== ============================================== ============

The units add up to 69,500 cells at G = 2, and the wrappers, clock gates and buffering bring the
estimate to about 71,000.

Beats enter a two-entry FIFO at the port, whose second entry is the port register that takes the
pixel inputs with no logic in front of it (Baddeck-WPE interface, section 2). The beat at position k of an RR (k = 0 to 95) is dealt to lane
group k mod G, which holds it in a 256-bit register and presents one row of four pairs (64 bits) per
cycle, rows 0 to 3 of the 4x4 block in turn. Each row feeds the group's four statistics lanes, its two
histograms and the write port of its SRAMs. A group's share of an RR is 384/G rows.

The statistics lanes accumulate per plane the sums Sx and Sy, the square sum Sxx and the cross-product
sum Sxy, where x is the reference sample and y the current one. Squares and cross products use radix-4
Booth multipliers with carry-save trees, as treated in the doctoral thesis on parallel Taylor-series
integrators, section 5.4. The histograms count ``sample >> 3`` of luma only, one for the current and one
for the reference picture.

At the end of each plane the groups' sums are merged and captured in the fit unit's input registers,
and at the end of luma the merged histograms are captured too. The lanes go on with the next plane at
once, and the histograms count again when the next RR begins, 128/G cycles after luma ends.

The fit starts the luma solve and the classification on the luma capture, and each chroma solve on the
capture of its plane. The fit, classification included, completes within 256/G cycles of the RR's last
beat (128 at G = 2). The next RR's luma sums arrive 256/G cycles after its first beat, so the fit is
idle when they come, even when the next RR follows without a gap. At G = 2 the unit's budgets are 120
cycles from the luma capture to the end of classification and 100 cycles from the Cr capture to the end
of the fit. These count from the captures, not from the last beat. At G = 3 the luma capture comes about
36 cycles before the last beat, and the same fit completes 60 steps after the last beat, within the
limit of 85, so the schedule is the same at every G. The limit is counted in steps, since the fit
advances only on a step, and an RTL assertion (``fit_within_budget`` in ``wpe``) fails when an RR's slot
is not handed to its candidate pass within 256/G steps of its last beat, where no compute reset comes
between.

Three RRs are live at once, one in ingest, one in the fit and one in its candidate pass. Their values
are kept in a descriptor table of three entries indexed by slot (section 6). An entry holds the tag, the
reference index, the error, fade, flash and three flat flags, and W, O and O0 of each plane, 92 bits in
all. Ingest writes the tag, the reference index and the error flag, and the fit writes the rest.

Each group loads a register copy of a plane's weights from the table with the first row of that
plane in a candidate pass, and the full-fit rows keep W pre-encoded as radix-4 Booth digits. This weight
broadcast is a register-to-register transfer in one cycle, with no multicycle path.

In its candidate pass each group re-reads its rows of the fitted RR from its SRAMs in write order. Each
word read feeds all three candidate rows. Row 0 applies identity, row 1 offset-only and row 2 the full
fit. Each row transforms the differences of one block over four cycles and sums the halved SATD per
plane. When all groups have finished, the record unit adds the groups' sums, forms the nine SATD fields,
reads the slot's descriptor entry and loads the record register. Records leave in RR order, one every
384/G cycles in sustained traffic. A record is loaded at most 449, 254 and 204 steps after the edge at
which its RR's last beat is taken at the port, at G = 1, 2 and 3, and exactly so for an RR of 96 beats
in a stream without gaps (the fit, the pass, and 14 steps from the pass's last read to the record
register). For an RR ended early at position k (section 5), add (96 - k)*4/G steps, rounded up, for its
zero fill, and every step after its last beat is taken in which ingest still feeds the zero fill of an
earlier RR. Without stalls a step is a cycle.

4 Arithmetic
------------

The model and the RTL follow these rules bit for bit. Samples are unsigned 8-bit values, x is the
reference sample and y the current one. For each plane the sums Sx, Sy, Sxx and Sxy run over the plane's
N samples, with N = 1024 for luma and 256 for each chroma plane. The rules use three functions:

- rnd(a/b) = sign(a) * floor((2*abs(a) + b) / (2*b)) for b > 0, which rounds half away from zero,
- clip8 clips to -128..127 and clip255 clips to 0..255,
- ``>>`` is an arithmetic shift right, which rounds towards minus infinity for negative values.

4.1 Fit
~~~~~~~

For each plane:

- D = N*Sxx - Sx^2.
- If D > 0, W = clip8(rnd(64*(N*Sxy - Sx*Sy) / D)), O = clip8(rnd((Sxx*Sy - Sx*Sxy) / D)) and the
  plane's flat flag is 0.
- If D = 0, W = 64, O = O0 and the flat flag is 1.
- O0 = clip8(rnd((Sy - Sx) / N)).

4.2 Candidates and SATD
~~~~~~~~~~~~~~~~~~~~~~~

A prediction is pred(x, w, o) = clip255(((x*w + 32) >> 6) + o), where x*w may be negative. Row 0
(identity) uses (64, 0), row 1 (offset-only) uses (64, O0) and row 2 (full fit) uses (W, O), each of the
plane being predicted.

For a 4x4 block, d[r][c] = y - pred(x, w, o) of pair 4r + c, and T = H d H with the 4-point Hadamard matrix
H = [[1,1,1,1], [1,-1,1,-1], [1,1,-1,-1], [1,-1,-1,1]]. The order of the rows of H changes no sum. The
block's SATD is (sum of abs(T) + 1) >> 1.

Each candidate row sums the block SATDs of a plane into S, over 64 blocks for luma and 16 for each
chroma plane. The record carries the mean per block, min(2047, (S + 32) >> 6) for luma and
min(2047, (S + 8) >> 4) for each chroma plane. The SATD saturation flag is set if any of the nine means
exceeds 2047 before the limit, so a mean of exactly 2047 leaves it clear.

4.3 Histograms and classification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current histogram Hcur and the reference histogram Href count the luma samples y and x in bin
``sample >> 3``, 32 bins each. Reference bin b is remapped through the luma fit at its centre value
8b + 4 into bin m(b) = clip255((((8b + 4)*W + 32) >> 6) + O) >> 3, and the remapped histogram is
Hr[m(b)] = sum of Href[b] over every b with that m(b). When luma is flat, W = 64 and O = O0, the luma
values of the record, are used.

- M_fit = sum over b of abs(Hcur[b] - Hr[b]), and M_id = sum over b of abs(Hcur[b] - Href[b]).
- fade = (M_id > T_fade) and (M_fit <= T_fade).
- flash = (M_id > T_flash) and (M_fit > T_fade).

T_fade and T_flash are the two programmed thresholds. Fade and flash cannot both be set, because they
require opposite relations between M_fit and T_fade.

4.4 Value ranges
~~~~~~~~~~~~~~~~

The ranges below hold for luma, and the chroma values are smaller. They are given for sizing the RTL,
since the model computes with unbounded integers.

=========================== =============================== =================
Value                       Range                           Width
=========================== =============================== =================
Sx, Sy                      0 to 261,120                    18 bits unsigned
Sxx, Sxy                    0 to 66,585,600                 26 bits unsigned
D                           0 to 17,045,913,600             34 bits unsigned
64*(N*Sxy - Sx*Sy)          magnitude below 2^40            41 bits signed
Sxx*Sy - Sx*Sxy             magnitude below 2^44            45 bits signed
Block SATD                  0 to 8,160                      13 bits unsigned
S, luma                     0 to 522,240                    19 bits unsigned
S, each chroma plane        0 to 130,560                    17 bits unsigned
Histogram bin               0 to 1024                       11 bits unsigned
M_fit, M_id                 0 to 2048                       12 bits unsigned
=========================== =============================== =================

5 Framing and resynchronisation
-------------------------------

The block frames the stream by a position counter, 0 to 95, and checks the sideband of each beat
against it. The rule for short, long and wrong-plane RRs is given in the Baddeck-WPE interface, section
5, and the model follows the same rule.

The port marks a beat whose tag or reference index differs from the previous accepted beat as the beat
enters the FIFO. When ingest meets a marked beat at a position k > 0, it stops taking beats from the
FIFO and feeds zero beats (all 256 bits 0) to the lane groups at the normal rate until position 95,
which takes (96 - k)*4/G cycles. The marked beat waits at the head of the FIFO meanwhile, ``px_ready``
falls once the FIFO is full, and the beat then starts the next RR at position 0. Zero beats are
processed like any other beat by the lanes, the histograms, the SRAMs and the candidate rows.

A stream that stops inside an RR stalls the whole datapath (section 7), the candidate pass and the record
of earlier RRs included, until the next beat arrives. Between RRs ingest idles without stalling, so the
last record always leaves.

6 Memories and slot rotation
----------------------------

Each lane group has six ``fakeram_256x64`` single-port macros (256 words of 64 bits) behind
``wpe_sram_256x64``, twelve in all at G = 2. A word is one row of four pairs, with the current sample of
pair c in bits 16c+7..16c and the reference sample in bits 16c+15..16c+8. Slot s (0 to 2) uses the
group's macros 2s and 2s+1, and row r of the group's share of an RR goes to macro 2s + (r mod 2) at
address r >> 1. A share is 384/G rows, at most 192 words per macro at G = 1, so it fits at any G.

Ingest writes one slot while the candidate pass reads an earlier one, so a group makes at most one write
and one read per cycle, always to different macros. Slots are taken in rotation. A slot is freed when its
candidate pass ends, and ingest of a new RR waits for a free slot, with ``px_ready`` falling once the
FIFO is full.

The table below follows RR n through its slot without stalls, with T = 384/G cycles counted from the
start of its ingest.

================================== ================ ================
Phase                              Starts           Ends
================================== ================ ================
Ingest into slot n mod 3           0                T
Fit and classification             during ingest    at most 5T/3
Candidate pass from the slot       at most 5T/3     at most 8T/3
Ingest of RR n+3 into the slot     3T
================================== ================ ================

Passes run back to back in sustained traffic, so pass n ends by 8T/3 and the slot is taken again by RR
n+3 at 3T. The margin of T/3 (64 cycles at G = 2) covers the last reads, the candidate pipeline and the
record's read of the descriptor entry, which RR n+3 clears when it starts.

Read data is used one cycle after the read. Each macro's clock passes through one clock gate inside
``wpe_sram_256x64``, whose enable is the step and the macro's registered chip enable together, so the
macro sees an edge only in a step in which it is read or written. No second gate stands in the clock
path. Between accesses and during a stall the macro sees no edge, its input latch holds and its output
keeps its word. A word read at one step edge is taken into the read register at the next step edge,
which is the first edge at which the macro can be clocked again. Holding only the address register would
not be enough, because the macro latches its address at every edge. Release 1.0 opened the gate on every
step; release 1.1 adds the chip enable, for power (section 9.7).

Assertions in the RTL state both properties, and every bench run checks them: a macro gets a clock edge
only in a step with its chip enable high, outside reset and shift (``wpe_sram_256x64``), and the word
that a macro reads is selected into the read register at the next edge, a selection that holds through
a stall until the step that takes it (``wpe_lane_group``). The kit's simulation model of the macro ORs
writes into the array and drives X on an edge with ``ce_in`` low, so simulations use a model written for
the project (plain write, read before write, output held without ``ce_in``), which cannot show a macro
clocked at the wrong time. The locked bench was also run with the kit's model in place of the project's
(``make kit_model_bench``). The macro's timing rests on the kit's typical-only abstract, so the figures
that depend on it are estimates.

7 Stall and step
----------------

The datapath has no skid buffers. One step enable, ``step``, is computed each cycle from registered
values only, and it gates the datapath registers, counters and SRAM clocks in the same cycle.

- ``beat_wait`` is set when a lane group must load the next beat of an unfinished RR and the FIFO is
  empty.
- ``record_wait`` is set when the record register holds an unsent record and the registered
  ``rec_ready`` is low.
- ``step`` = not ``beat_wait`` and not ``record_wait``.

Step drives the enables of clock gates, one gate per register bank of 16 to 64 flops, not flop-enable
multiplexers. Each gate is enabled by step or ``core_rst``, so a reset clears the datapath even when it
arrives during a stall. The gate in front of each SRAM takes the macro's registered chip enable as well
(section 6). The first edge of a reset clears that enable, so from then on a macro gets no edge until
the reset ends. The flops that form the two wait terms are clocked without a gate, and the
sequencer's term takes step or ``core_rst`` as its enable.

The FIFO and ``px_ready``, the registered ``rec_ready`` and the record output stage are outside the step
domain. The record's pending flag clears when the record is sent, whatever ``step`` is, so a record is
never presented twice.

The state terms and the registered ``rec_ready`` are replicated, two copies per lane group and one in
each other unit of the step domain, so that no copy drives more than a fifth of the load. The step logic
is mapped to LVT or SLVT cells, because the farthest gate leaves about no slack in RVT. This net and the
weight broadcast are the expected critical paths (section 10).

Cycle counts inside the datapath in this document are counts of cycles in which ``step`` is high.

8 Clocks, resets and modes
--------------------------

The names in the table below are fixed, and the specification's limits use them.

=========== ========================================== ================================================
Name        Kind                                       Value
=========== ========================================== ================================================
``clk``     Compute clock                              680 ps (1.47 GHz) in ``func``, 5 ns in ``shift``
``hclk``    Fabric clock, asynchronous to ``clk``      2 ns (500 MHz) in ``func``, 5 ns in ``shift``
``rst_n``   Compute reset, active low                  Asynchronous, synchronised on both edges
``hresetn`` Fabric reset, active low                   Synchronous to ``hclk``, used directly
``func``    Mode                                       Functional, ``scan_en`` = 0
``shift``   Mode                                       Scan shift, ``scan_en`` = 1
=========== ========================================== ================================================

8.1 Resets
~~~~~~~~~~

Resets act synchronously, because the kit's scan flop has no reset pin, and no flop is reset
asynchronously.

``rst_n`` passes through ``wpe_reset_sync``, two flops on ``clk`` that synchronise both edges, whose
output ``ports_open`` is high out of reset. ``ports_open`` closes ``px_ready`` and ``rec_valid``. One more
flop turns it into ``core_rst`` (active high), the synchronous reset of the other ``clk`` registers.
The ports therefore close at a ``clk`` edge from flop outputs, and the logic behind them resets one
cycle later. The neighbour does not see a port fall inside its setup window, and no port takes a transfer
while the logic behind it is in reset. The release runs in the same order. ``core_rst`` falls a cycle
after ``ports_open`` rises, and ``px_ready`` rises a cycle after that, because its flop loads 0 at every
edge at which ``core_rst`` is high. ``px_ready`` therefore does not rise before the FIFO and the ingest
sequencer behind it are out of reset.

A second ``wpe_reset_sync`` on ``hclk`` brings ``rst_n`` into the fabric domain. Its output clears and
holds the ``hclk`` copies of the record counters and restarts the threshold handshake.

``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB-Lite systems do, and serves the
``hclk`` domain directly as its synchronous reset, timed with the AHB input budget. A transfer in the
first cycle after its release is therefore taken.

``rst_n`` must stay low for at least five ``clk`` periods plus two ``hclk`` periods (7.4 ns in
``func``), with both clocks running, so that both synchronisers see it and the counter copies stay
cleared through the clear of the counters. The behaviour at the ports, edge by edge, is given in the
Baddeck-WPE interface, section 8.

At power-up ``hresetn`` must stay low for at least four ``hclk`` edges (8 ns), so that the held error
flag of section 8.2 and its handshake, which the fabric reset brings to a known state, are known when it
rises.

A reset of one domain alone leaves the other running.

- While ``rst_n`` is low, ``px_ready`` and ``rec_valid`` are low, and the FIFO, the datapath, the
  descriptor table, the record stage and the compute-side thresholds are cleared. Every RR whose record
  has not been sent is lost, which can be the RR cut in ingest and up to three complete ones
  (Baddeck-WPE interface, section 8.1). The ``hclk`` copies of the record counters read 0. The register
  file keeps its thresholds and sends them again when the compute reset ends, so the first RR after it
  is classified with them. AHB accesses go on as usual.
- While ``hresetn`` is low, the thresholds return to their defaults, the error flag of the status
  register clears, the held error flag of section 8.2 clears and the bus state is dropped. The defaults
  are sent to the compute side after any transfer in flight. The compute side, both streams and the
  record counts go on unchanged.

8.2 Crossings
~~~~~~~~~~~~~

The thresholds cross from ``hclk`` to ``clk`` by a four-phase handshake on held data. A write to T_FADE
or T_FLASH marks the values dirty. When the handshake is idle, with the request and the synchronised
acknowledge both low, the register file loads both values into the held copy and raises the request.
The compute side captures the held copy when it sees the request through its synchroniser, and raises
the acknowledge. The request falls when the acknowledge is seen, and the acknowledge falls when the
request is seen low. The held copy changes only while both are low.

Two reset cases shape the handshake. ``hresetn`` clears neither the held copy nor the request, because
dropping a request that the compute side may be taking and then reloading the held copy could hand it a
mix of old and new bits. A transfer in flight therefore completes, and the defaults follow it. After
``rst_n`` the compute-side thresholds are at their defaults, and the acknowledge leaves reset high, so
that a request still high from before the reset is not taken. The register file sees the compute reset
through its synchroniser, forces the request low and marks its values dirty, so it sends them again once
the reset ends. The result does not depend on how many writes came before a reset.

The fit samples the compute-side thresholds once per RR, at the edge at which the RR's classification
starts.

The record counters cross from ``clk`` to ``hclk`` Gray-coded. Each is a 16-bit Gray counter on the
compute side, each bit passes a two-flop synchroniser, and the decoded value is loaded into a copy
register on ``hclk``. The copy is cleared and held while the compute reset is seen in ``hclk``, and
``hresetn`` leaves it alone, so a fabric reset neither loses the counts nor reports a change when they
reload.

A copy cannot capture a mix of old and cleared bits. On the compute side the counters are cleared two
``clk`` edges after the reset synchroniser has passed the fall of ``rst_n`` (``core_rst``, then the
clear), so no earlier than the fourth ``clk`` edge after the fall. The Gray bits then take two ``hclk``
edges through their synchronisers and a third into the copy register, while the fall of ``rst_n`` takes
the same two edges through the ``hclk`` reset synchroniser into the copy's clear. Each copy update
therefore pairs a count sample with an ``rst_n`` sample taken at the same ``hclk`` edge. Any edge that
samples a count bit while it is being cleared lies at least three ``clk`` periods after the fall, and
before the rise by the minimum low time of section 8.1, so it also samples ``rst_n`` low and clears the
copy instead of loading it. An edge that meets the fall itself
still samples the old, consistent count. The clear thus reaches the copies no later than any count that
the compute reset disturbs.

The count alone cannot carry every error to STATUS.ERROR. A record sent at edge A+1 advances the error
count at A+2, and ``core_rst`` clears it at A+3, so the new count lives one ``clk`` period (680 ps)
against an ``hclk`` period of 2 ns. In most phases no ``hclk`` edge samples it, the copy sees the old
count and then 0, and nothing on the ``hclk`` side can tell that from a reset with no error in flight.
From release 1.2 the error is therefore also held on the ``clk`` side, in ``wpe_error_hold``, a module
of the register file whose six flops are listed below.

====================================== ====== ==================================================
Register                               Clock  Function
====================================== ====== ==================================================
``held``                               clk    Set by a sent record's error flag, cleared by the
                                              seen acknowledge; ``core_rst`` leaves it alone
``u_held_sync.stage1``, ``stage2``     hclk   ``held`` seen in ``hclk`` (``seen``)
``acknowledge``                        hclk   ``seen`` delayed one edge, forced high while
                                              ``hresetn`` is low
``u_acknowledge_sync.stage1``,         clk    ``acknowledge`` seen in ``clk``
``stage2``
====================================== ====== ==================================================

``held`` rises at the edge at which the error count advances, unless the acknowledge of an earlier
record is still seen, and stays high until the acknowledge is seen. Its rise passes two ``hclk``
stages, and ``seen`` and not ``acknowledge`` sets STATUS.ERROR for one edge, beside the count's own
set term. Both terms start at one ``clk`` edge and pass two ``hclk`` stages, so ERROR is set at the edge
at which ERRORS advances, or one edge earlier where the two synchronisers resolve apart. The handshake
is four-phase and takes at most about 21 ns. A record sent while an acknowledge is still seen reaches
ERROR through the count alone, which carries it unless a compute reset clears that count, so two error
records less than 21 ns apart, a clear of ERROR between them and a compute reset at the second can still
leave ERROR at 0 (Baddeck-WPE interface, section 7). Closing that case would take a ninth register.

No sample taken while a compute reset clears the counts can set ERROR through the held flag. ``held``
is set only by the record's error flag, which is high only in the cycle after a record was sent, and the
ports close at edge A+1, so every rise of ``seen`` follows a real error record. The count's set term
keeps the argument given above.

A fabric reset holds ``acknowledge`` high, so the ``clk`` side clears ``held`` through the acknowledge
synchroniser that it already has, and ``hresetn`` does not enter ``clk``. Its AHB input budget of 1.0 ns
would otherwise need an exception against the 680 ps bound of the crossings. While ``acknowledge`` is
high no edge of ``seen`` sets ERROR, so an error held before the fabric reset is dropped with the rest of
ERROR, and around the reset ERROR is set through the count alone, as in release 1.1. A compute reset
alone leaves ``held`` and ERROR as they are, and every error record sent up to edge A+1 sets ERROR within
about 10 ns. The two crossings of the handshake are listed below. Both are timed as the other crossings
(680 ps), and neither carries data that must be sampled together.

=============== ================= ============================ =========================================
Signal          From, to          Synchroniser                 Held until
=============== ================= ============================ =========================================
``held``        clk to hclk       ``u_held_sync``              The acknowledge is seen
``acknowledge`` hclk to clk       ``u_acknowledge_sync``       ``held`` is seen low
=============== ================= ============================ =========================================

The minimum low time of ``rst_n`` is unchanged, since it comes from the count copies. ``hresetn`` alone
still acts from one ``hclk`` edge, and it needs four edges at power-up (section 8.1). The change is
delivered as a metal-only ECO on the layout of release 1.2's base (section 14), so the sign-off names
the two synchronisers by their registers' output nets.

8.3 Modes and scan
~~~~~~~~~~~~~~~~~~

In ``shift`` both clocks run at 5 ns (200 MHz) with ``scan_en`` high. The clock gates (``wpe_clock_gate``,
the kit's integrated clock gate) take ``scan_en`` as their test enable, so they pass the clock during
shift. Scan uses eight chains. Chains 0 to 6 hold ``clk`` flops and chain 7 holds ``hclk`` flops, and no
chain ends on a synchroniser's first stage. Flops are swapped to scan flops after the floorplan and
stitched by location after global placement, so the RTL ties ``scan_out`` to 0 and leaves ``scan_in``
unused.

The 84 spare flops of section 9.8 are plain flops with their clock tied, and they stay outside the
chains, as do the six flops that the ECO of section 14 takes from them. The chains hold the 11,402 scan
flops.

9 Floorplan and power
---------------------

9.1 Outline
~~~~~~~~~~~

The chip top reserves a fixed slot for each of its two instances, so the block is drawn in a fixed outline
rather than one derived from its netlist. The 2.2:1 aspect ratio and the 63% starting utilisation apply to
the core rows. The core is 4444 sites by 404 rows, 239.98 x 109.08 um (26,176 um2, 2.2:1). A margin of
2.16 um, eight rows, on every side holds the pins and the ends of the M9 straps, so the die is
244.30 x 113.40 um (27,703 um2) with a ratio of 2.15:1.

The frozen netlist's cells take 8,082 um2 as the floorplan counts them (section 12) and the twelve macros
8,427 um2 (16.72 x 42 um each), which fill 63.07% of the core at the start. The floorplan prints this
figure and stops when it leaves 62.5 to 63.5%, and the floorplan check holds the die and the core to the
outline above.

9.2 Placement
~~~~~~~~~~~~~

The placement follows the data flow from the north-edge ports down to the SRAM row.

- The twelve SRAMs stand in one row along the south edge, group 0's six under the west half and group
  1's under the east half, each with its pins on one side on M4. Neighbours are mirrored so that two
  macros share one pin channel, and the channels are kept free of cells. The row takes 200.6 um of the
  239.98 um core width, which leaves 39.3 um for the six 3.24 um pin channels, the gaps between the
  pairs and the two ends. The
  macros block M1 to M4 only, so their nets leave the channels on M5 to M7, also over the macros.
- The macros fill 42 um of the 109 um height, and the standard cells the band of about 240 x 66 um
  above them.
- Port registers stand under their pins on the north edge. The ``rec_ready`` registers of the step
  copies (section 10.5) stand at their loads by design, and they are held to the port budgets and the
  port-register skew check like the other port registers. From release 2.0 on, the empty registers of
  the step copies follow the port register, not ``px_valid``, and are no longer port registers.
- The standard cells are placed by the placer, not held in regions. Holding each group over its own
  half of the SRAM row shortened group 0's read data by 3.4 mm of wire, but the two 704-bit histograms,
  the lane sums and both copies of the beat bus then crossed the die, which added about 120 mm of wire
  and broke hold and the port-register skew (run record r06).

The README's picture of the routed block (``make units``) colours every standard cell by its unit. Only
18% of the cells keep a hierarchical name after flat synthesis, so each other cell is drawn in the unit of
the nearest named cell in its fan-out, else in its fan-in. The rule decides the logic at the boundary of
two units, and taking fan-in first moves the centroids of most units by 5 um or less. The table below
gives where each unit landed in the layout of release 1.1 (run record r12), measured from the die's
south-west corner, with the box that holds 90% of its cells.

=========================== ======= ============== =============== ==============
Unit                        Cells   Centroid (um)  Box x (um)      Box y (um)
=========================== ======= ============== =============== ==============
Group 0 statistics lanes    5,216   78.6, 85.0     54.9 to 110.8   69.5 to 99.2
Group 1 statistics lanes    5,242   100.5, 59.8    70.8 to 127.7   47.4 to 74.4
Group 0 histograms          3,848   33.4, 77.6     4.9 to 64.3     47.9 to 109.5
Group 1 histograms          3,898   34.0, 76.7     5.8 to 63.9     46.8 to 109.2
Group 0 candidate rows      9,367   165.3, 70.2    134.5 to 191.1  48.5 to 96.8
Group 1 candidate rows      9,351   216.9, 72.8    193.6 to 239.7  47.9 to 97.9
Group 0 other logic         2,859   81.1, 75.2     33.5 to 170.9   45.5 to 106.5
Group 1 other logic         2,356   125.8, 69.1    52.0 to 209.8   45.5 to 104.9
Buffer manager              171     158.6, 79.7    137.4 to 179.7  46.6 to 104.4
Fit and classification      12,600  90.0, 84.7     9.3 to 173.0    52.5 to 108.1
Record                      3,403   207.1, 104.5   151.2 to 239.2  75.7 to 111.1
Stream port                 2,909   83.6, 106.9    39.4 to 140.0   77.6 to 111.1
AHB registers               834     7.4, 57.5      2.5 to 16.0     46.0 to 78.7
=========================== ======= ============== =============== ==============

The placement follows the data flow from the north edge. The stream port's beat FIFO forms a strip under
the ``px_data`` pins, and both groups' row banks lie just below it. The rows feed the statistics lanes and
histograms in the west half. Both groups' histograms lie against the west edge, and the fit's histogram
merge and classifier stand among them, because the merge adds each bin of both groups. Group 1's lanes
sit low in the band over group 0's SRAMs 3 to 5, with group 0's lanes above them; release 1.0 had the
two the other way round, which the placer decides. The fit's sum merge lies
between the lanes and the solver, and the solver and the descriptor table stand in the centre of the
north half. The weights go south-east to the groups' weight registers and into the candidate rows, which
take the east half, group 0's over group 1's SRAMs 0 to 3 and group 1's at the east end. Their SATD sums
go north to the record unit, a strip under the ``rec_data`` pins. The register file is a column at the
west edge beside its pins, about 5 um wide at release 1.0 and 14 um at release 1.1.

Each group writes its SRAMs from its row register and reads them into its candidate rows. In the layout
of release 1.0, group 0 wrote from along the top of its own macros, and its read data travelled about
85 um east to its rows; group 1's write data came from among the lanes into the east half, and its read
data stayed beside its rows. So one of the two buses of each group crossed the middle of the die. These
buses were not measured again in the layout of release 1.1. Every macro of a group shares the
group's write register and read multiplexer, so only the order of the macros within a half can change.
Pairing the macros by the order of the synthesized read multiplexer shortened the read data by 10.5 mm
and the routed wire by 2.4%, but the clock skew rose from 12.1 to 21.7 ps and hold and the port-register
skew lost margin, so the slot pairs were kept (run record r07).

At G = 3 the eighteen macros need 301 um of row, more than the width of any 2.2:1 outline at 63%, so
the derivative ``wpe_g3`` has a floorplan of its own (section 15.3).

9.3 Pin edges
~~~~~~~~~~~~~

The 468 stream and record pins are on the north edge, in the order that the motion-estimation
partition's floorplan fixes (Baddeck-WPE interface, section 9). Over 237 um that is one pin every
0.51 um on average, about one in ten M5 tracks (0.048 um pitch). ``px_data`` takes the west 55% of the
edge and ``rec_data`` the east 41%. The 107 AHB, clock, reset and scan pins are on the west edge, about
one every 1.0 um.

9.4 Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7 only. The grid's mesh is on M8 and M9, joined to the M1 and M2 rails by via
stacks without straps on the signal layers, and to the SRAMs' M4 supply pins over each macro.

Static IR drop must stay within 3% of the supply on each rail, 21 mV at the typical corner's 0.7 V, from
the chip's bumps to the cells. The drops of the block and of the chip top add, so the 3% is shared out:
the block takes 2% (14 mV), measured from the feed points of section 9.5, and the top 1% (7 mV) from its
bumps to those points. The sign-off configuration holds the block to its 2% by a goal on the figure
ir_drop_pct. The analysis adds 1.2 mW for each SRAM, as the requirements assume, and takes the power of
the cells from the activity of the workload run at TT.

9.5 Supply feed
~~~~~~~~~~~~~~~

The block's supply pins are its M9 straps, 0.8 um wide, one VDD and one VSS strap in every 2.7 um of the
width. Each runs the full height of the block, from the south edge to the north edge. The kit has one
layer above M9, the Pad layer, so inside the outline the chip top can reach the straps only from above,
through V9.

The chip top is a flip-chip die. Its power bumps stand in east-west rows 50 um apart for each net, with
VDD and VSS rows alternating every 25 um, and each row lies on a Pad-layer stripe that runs across the
die and over the block. V9 arrays join each stripe to every M9 strap of its net that it crosses. Each
instance is placed on this mesh so that its four stripes are centred on the block's height, which gives
each net two rows of crossings. The rows are listed below, measured from the block's south edge.

===== ==================== ====== ===========
Net   Stripe heights       Straps Feed points
===== ==================== ====== ===========
VDD   19.2 um and 69.2 um  88     176
VSS   44.2 um and 94.2 um  89     178
===== ==================== ====== ===========

The static IR drop is analysed with the centre of each crossing as one feed point, which leaves out the
spread of the V9 array along the strap and so overstates the drop a little. Between and beyond the
crossings each strap carries the current of its rails on M9, which has 0.4 ohm a square (0.5 ohm/um for
one strap), and that drop is part of the block's 2%. A feed over the whole length of every strap would
assume a metal above every point of M9 and hide this drop. A feed at the bumps alone would need the
current to spread east to west inside the block, where the only horizontal supply layer is M8 with straps
0.12 um wide, so the block requires the mesh. The drop from the bumps to the crossings, along the stripes
and through V9, belongs to the chip top. The feed points are computed from the straps of the routed
layout (make feed_points) and are computed again whenever the grid changes.

The analysis adds the 1.2 mW of each SRAM to the power that the SRAM's Liberty view gives at the
workload, about 4.1 mW at release 1.0 and 1.4 mW at release 1.1, whose macros are clocked only when
accessed (section 9.7), so it carries 5.3 and 2.6 mW for each SRAM and is pessimistic for the macros.

The top may place the block anywhere on its mesh, so the rows of crossings can fall at any height within
one 50 um period. The drop was analysed at the nominal heights and with every row moved up by 5.8, 25 and
30.8 um, which puts a row of each net at the south edge of the SRAM band, in its middle, and at the
farthest place from it. At release 1.0 the worst drop was 1.42% (VSS, rows moved by 5.8 um, run record
r05), and at release 1.1 it is 1.30% (VSS, rows moved by 25 um, run record r12, ``make
ir_placements``), within the block's 2% at every placement.

9.6 Threshold voltage
~~~~~~~~~~~~~~~~~~~~~

SLVT cells stay at or below 32% of the cells, and LVT is unrestricted.

9.7 Power
~~~~~~~~~

The block's power is the sign-off power analysis at TT (0.7 V, 25 C) of the routed netlist with its
extracted parasitics, with the activity of every pin, clock pins included, from the gate-level run of
``+test=workload`` at 680 ps, counted over the whole run from 0 to its end (6,805.29 ns), and with the
requirements' 1.2 mW added for each SRAM. The sign-off configuration leaves the analysis's window and
corner at their defaults, so the figure follows the design and not the run. Release 1.0 drew 110.9 mW
for each instance. Release 1.1 holds the figure to at most 88.7 mW, 20% below, by a goal on
``power_mw``.

The SRAM macro's Liberty view charges 1.345 pJ of internal energy at each rising and each falling edge
of its clock pin, whatever ``ce_in`` is. At release 1.0 every macro was clocked on every step, which the
workload holds high, and that energy was about 47.5 mW of the 110.9. Release 1.1 opens each macro's
clock gate only in a step that accesses it (section 6); the chip enable is high in 30.7% of the
workload's time, so about 32.9 mW was expected to go, and the macros' own power fell from 49.5 to 16.6
mW. The figure of release 1.1 is 78.8 mW (run record r12). That clock energy is the kit model's: the
macro's views are typical only, so the saving on the macros is a figure of that model, not of a memory
that was measured. ``make power_breakdown`` gives the instances by class from the sign-off power run,
by the rules written in ``scripts/power_breakdown.py``.

9.8 Spare cells
~~~~~~~~~~~~~~~

The base layout carries groups of unused cells, so that a later change can be made in the metal
layers alone by wiring new logic onto them. The stage ``flow/spares.tcl`` places them after global
placement and scan stitching, before repair. Each group holds inverters, buffers, two-input gates,
AOI21 and OAI21 gates, XOR2 gates (the kit has no MUX2) and flops, all of masters that synthesis may
use, and one tie cell. Every input of a group is tied low through its tie cell and every output is
left open.

Spare cells are named so that a script can find them by name. ``NN`` is the group's index, from 00
to 31, and ``k`` counts the cells of one kind within the group from 0.

===================================== ===================== ===============================================
Object                                Name                  Cell
===================================== ===================== ===============================================
Spare cell                            ``spare_gNN_KIND_k``  KIND is ``inv``, ``buf``, ``nand2``, ``nor2``,
                                                            ``and2``, ``or2``, ``aoi21``, ``oai21``, ``xor2``
                                                            or ``dff``
Tie cell of the group                 ``spare_gNN_tielo``   TIELOx1_ASAP7_75t_R
Tie net of the group                  ``spare_gNN_low``
===================================== ===================== ===============================================

The kinds map to the masters INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1 and
XOR2x1 in RVT, and DFFHQNx1 in LVT for the flops. There are three mixes, listed below with the number
of cells of each kind in one group.

=========== ==== ==== ===== ==== ==== === ===== ===== ==== ==== ===== ============= ========
Mix         inv  buf  nand2 nor2 and2 or2 aoi21 oai21 xor2 dff  Cells Area (um2)    Groups
=========== ==== ==== ===== ==== ==== === ===== ===== ==== ==== ===== ============= ========
Grid        2    1    2     2    1    1   1     1     1    2    15    1.72          25
Control     4    2    3     3    1    1   2     2     1    4    24    2.87          4
Registers   7    2    3     3    1    1   1     1     1    6    27    3.35          3
=========== ==== ==== ===== ==== ==== === ===== ===== ==== ==== ===== ============= ========

The cell counts include the tie cell. In all there are 552 spare cells in 32 groups (84 flops, 436
gates and 32 tie cells), 64.6 um2, which is 1.0% of the 54,617 cells of the frozen netlist and 0.7%
of the cell area of the routed layout. Every input is constant, so the spare cells draw no dynamic
power, and their leakage at TT is about 0.25 uW.

9.8.1 Grid and reach
^^^^^^^^^^^^^^^^^^^^

The groups cover the band of rows above the SRAM row, 239.98 x 65.88 um, and none stands over a macro
or a pin channel. The band is divided into 10 columns and 3 levels, a pitch of 24.00 x 21.96 um, and a
grid group stands at the centre of each cell of the grid (x = 14.16 + 24.00 i um, y = 56.34, 78.30 and
100.26 um from the die's south-west corner). The reach, the longest way from a point of the band to
the nearest group along x plus y, is therefore half of each pitch, 12.00 + 10.98 = 23.0 um. Over the
11,402 registers of the base layout the reach is 23.4 um, a little more than the grid's,
since a group fills four rows beside its centre.

Each control unit gets a control group at the centre of its placed cells, which takes the place of
the grid group of that cell of the grid. The step copies, the buffer manager, the stream port and the
record unit have one each. The register file, a column of about 13 x 27 um at the west edge, gets
three register groups spread along that column in place of the grid group of its cell. The groups
other than grid groups are listed below, with the centre of each measured from the die's south-west
corner in the base layout. The stage writes every group with its centre and its cells to
``build/wpe/spares.csv``.

====== ========== ================= ====================================
Group  Mix        Centre (um)       Placed by
====== ========== ================= ====================================
g00    Registers  6.78, 50.83       Register file, lower third
g01    Registers  6.78, 59.67       Register file, middle third
g02    Registers  6.78, 68.52       Register file, upper third
g11    Control    83.68, 106.17     Stream port
g19    Control    134.71, 75.42     Step copies
g22    Control    158.59, 82.77     Buffer manager
g26    Control    205.18, 105.41    Record unit
====== ========== ================= ====================================

The register file's registers are at most 12.3 um from a group.

9.8.2 Reserve at the register file
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The change of release 1.2 (section 8.2), mapped onto the spare masters, takes 16 cells: 6 flops,
5 inverters, 2 AND2, one each of NAND2, OR2 and AOI21. Its ``hclk`` half (3 flops, 2 inverters, both
AND2, the NAND2 and the OR2) took spares of groups g00 and g01 by the register file, and its ``clk``
half (3 flops, 3 inverters, the AOI21) spares of groups g12 and g13 by the record flop that gives the
error flag (run record r16). The four groups within 15 um of the register file (g00 to g03) hold at least
twice the whole change, as listed below, and the stage stops when they hold fewer than 16 flops, 20
inverters, two each of NOR2, OAI21, AND2 and OR2, or 16 two-input and AOI/OAI gates in all.

========================== ============== ============
Kind                       Twice change   Held
========================== ============== ============
Flops                      12             20
Inverters                  10             23
AND2                       4              4
NAND2                      2              11
OR2                        2              4
AOI21                      2              4
========================== ============== ============

9.8.3 Protection and checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each group fills four rows around its centre, one site between cells for pin access, and its cells
are placed fixed, so the legaliser moves the logic off them and no later stage moves them. The gates
and tie cells are dont_touch, so repair neither resizes nor removes them and puts no buffer behind a
tie cell. The flops are not dont_touch, because the tree builder stops on a flop that is. Their
clock and data pins are tied, so the tree and hold repair never reach them. From placement to the
routed layout all 552 cells keep their master, place, orientation and connections.

Spare flops are plain DFFHQN flops, not scan flops. A scan flop with a tied clock would stop the
stitching, fail the chain check when left out of a chain, and never shift when put in one. The 84
spare flops and the flops of a later change are therefore outside the eight scan chains, which hold
the 11,402 scan flops as before.

A tie net carries 27 inputs in a grid group and 44 or 45 in the larger groups, within about
3.6 x 1.1 um. The kit's Liberty sets no fanout limit, the tie cell has no capacitance limit and no
arc, and the constraints set no fanout limit. The sign-off electrical check passes on the base
layout with them.

10 Timing budgets
-----------------

10.1 Clocks
~~~~~~~~~~~

The clocks of each mode at the 1.6 GHz grade are listed below. At the 1.47 GHz grade ``clk`` has
680 ps in ``func``, and everything else is the same. ``clk`` and ``hclk`` are asynchronous in both
modes. The SDC takes the grade's period from ``CLK_PERIOD_PS``, which each sign-off configuration sets.

========== ============ ============= ===================== ====================
Clock      ``func``     ``shift``     Setup uncertainty     Hold uncertainty
========== ============ ============= ===================== ====================
``clk``    625 ps       5 ns          20 ps                 8 ps
``hclk``   2 ns         5 ns          20 ps                 8 ps
========== ============ ============= ===================== ====================

10.2 Ports
~~~~~~~~~~

The port budgets are listed below. They count from the mean clock arrival at the block's registers,
the minimum delays are 0, and the last two columns give what is left inside the block in ``func`` after
the setup uncertainty at each grade. The budgets are fixed in ns by the chip, so the 1.6 GHz grade
leaves 55 ps less inside the block on every ``clk`` port.

============================================== ========== ================ ============ ============
Ports                                          Clock      Budget           Left, 625 ps Left, 680 ps
============================================== ========== ================ ============ ============
``px_data``, ``px_region``, ``px_plane``,      ``clk``    300 ps input     305 ps       360 ps
``px_ref``, ``px_valid``
``px_ready``                                   ``clk``    300 ps output    305 ps       360 ps
``rec_ready``                                  ``clk``    270 ps input     335 ps       390 ps
``rec_data``, ``rec_valid``                    ``clk``    270 ps output    335 ps       390 ps
AHB inputs and ``hresetn``                     ``hclk``   1.0 ns input     980 ps       980 ps
AHB outputs                                    ``hclk``   1.0 ns output    980 ps       980 ps
``scan_in[6:0]``, ``scan_out[6:0]``            ``clk``    300 ps           305 ps       360 ps
``scan_in[7]``, ``scan_out[7]``                ``hclk``   1.0 ns           980 ps       980 ps
============================================== ========== ================ ============ ============

``rst_n`` is asynchronous and has no budget. ``scan_en`` is static in each mode.

10.3 Corners
~~~~~~~~~~~~

Setup is met at the kit's SS corner (0.63 V, 100 C), hold at FF and power is taken at TT, with
extracted parasitics and 5% on-chip variation on cells and nets, early and late. The SRAM has a typical
view only, so its arcs carry a 10% derate at all corners. Its read takes 218 ps in that view, 240 ps
with the derate, which leaves about 400 ps to the read-data register. These figures are estimates.

10.4 Exceptions
~~~~~~~~~~~~~~~

All paths between the two clocks (the Gray count bits, the request, the acknowledge and the held
thresholds) and from ``rst_n`` to its synchronisers are bounded by a maximum delay of one
``clk`` period of the grade (625 ps or 680 ps), and has no hold check. The bound keeps the bits of a Gray count within one count
of each other and the held thresholds settled before the compute side samples them. There is no
multicycle path. The step enable and the weight broadcast are single-cycle paths.

10.5 Critical paths
~~~~~~~~~~~~~~~~~~~

The step enable and the weight broadcast, from a descriptor entry to the groups' weight copies, are
expected to be the critical paths.

The step enable reaches the copies' own registers as well as the clock gates. Each ``wpe_step`` copy
registers the need, empty and pending terms from next-state values that depend on step in the same
cycle. The pending value follows the record load, which the step of the record unit's copy enables, and
the empty value follows the FIFO pop, which the step of the stream port's copy enables. The need term
takes its own copy's step as its enable. The ``rec_ready`` term is registered straight from the
``rec_ready`` pin, so the ``rec_ready`` registers of every copy are port registers (section 9.2). At
release 1.2 the empty value also depended on ``px_valid`` through the FIFO's next state. From release
2.0 on it follows the port register, so that leg starts at a register. The legs of the step enable are
listed below with the checks that hold them.

================================ ============================================== ==============================
Leg                              Path                                           Held by
================================ ============================================== ==============================
Step copies to clock gates       From the term registers of a copy, through its ``make critical_paths``,
                                 step, to the enables of the clock gates that   sign-off timing
                                 it serves
Step copies to their own terms   From the term registers of a copy, through its ``make critical_paths``,
                                 step and the pending, empty and need           sign-off timing
                                 next-state logic, to the term registers of
                                 every copy
``rec_ready`` to the copies      From the ``rec_ready`` pin to the              Input budget (section 10.2),
                                 ``rec_ready`` register of every copy           port-register skew check,
                                                                                sign-off timing
Port register to the empty terms From the port register's valid and moved       ``make critical_paths`` (step
                                 flops, through the FIFO's next state, to the   copies to their own terms),
                                 empty register of every copy                   sign-off timing
================================ ============================================== ==============================

The sign-off run times every leg with the rest of the block, and its worst setup slack at SS over the
whole block is +13.7 ps at release 1.1 (run record r12; +10.9 ps at release 1.0, r05). ``make
critical_paths`` reports the two legs of the step copies as separate sets, together with the weight
broadcast. Its results at SS on the signed-off layouts are listed below. The gates in front of the SRAMs
take the macro's chip enable beside the step at release 1.1, which cost the first set 50.8 ps.

============================================== ================ ================ =========
Path set                                       1.0 (r08)        1.1 (r12)        Endpoints
============================================== ================ ================ =========
Stall enable, step copies to clock gates       +250.8 ps        +200.0 ps        51
Stall enable, step copies to their own terms   +341.7 ps        +313.5 ps        24
Weight broadcast, table to group registers     +315.5 ps        +305.8 ps        48
Weight broadcast, group registers to rows      +351.7 ps        +348.2 ps        56
Weight copies into the multipliers             +50.5 ps         +55.5 ps         352
============================================== ================ ================ =========

10.6 Timing models
~~~~~~~~~~~~~~~~~~

Each block is handed to the top with a Liberty timing model at each corner of section 10.3, written from
the routed database with the sign-off run's extraction, one corner in a session. ``scan_en`` is static in
both modes, 0 in ``func`` and 1 in ``shift``. The block's constraints hold it by case analysis and the top
must hold it the same way, so no model gives ``scan_en`` an arc. The ``func`` model carries the arcs of
the scan inputs and outputs, and it also serves ``shift`` unless a model written in ``shift`` differs from
it in some figure by more than 0.5 ps or 1%, whichever is larger. Each model carries the block's leakage
at its corner as the cell's leakage power.

A model is accepted when the worst setup slack and the worst hold slack of every port on the model lie
within the tolerance of those of the flat routed block (its netlist with the hand-off SPEF), at SS, TT and
FF in each mode that the model serves. The context of that comparison is listed below.

=================== =====================================================================================
Item                Value
=================== =====================================================================================
Budgets             Section 10.2, counted from the block's mean register arrival of the port's clock,
                    measured on the flat block at each corner and mode and given to the model as a
                    delay from the clock pin
Drivers and loads   BUFx2_ASAP7_75t_R on every input, clocks included, and 4 fF on every output
Clocks              Section 10.1, propagated, with its uncertainties
Derates             5% early and late on the block's cells and nets, 10% on the SRAM's cells, none
                    on the model, whose arcs carry them
Tolerance           max(2 ps, 1% of the path delay), where the path delay is that of the block's worst
                    path at the port, from the input pin to the register or from the clock edge to the
                    output pin
=================== =====================================================================================

``rst_n`` has no budget, and its bound ignores clock latency, which a model's setup arc holds inside it,
so its figures are reported and not held to the tolerance.

11 Sign-off levels
------------------

There is one level, ``wpe``, flat. At 55,116 synthesized cells (section 12) it fits one sign-off run, and a
partition boundary would lie across both critical paths. It is signed off at the corners of section 10.3.
With no hierarchy there is nothing to time flat across levels, so the sign-off run's own timing of the flat
layout is the block's timing.

12 Trial synthesis
------------------

The trial synthesis took the RTL of commit 85d12d8 through synthesis at 680 ps for each G (run record r01).
Its cell counts replace the estimates of sections 3 and 9. One flat sign-off run holds up to about 110,000
synthesized cells, which bounds the size that can be built as one level. The counts were as follows.

=== ================= ========= ======= ============================
G   Synthesized cells Registers SRAMs   Cycles per region-reference
=== ================= ========= ======= ============================
1   32,681            7,524     6       384
2   55,116            11,402    12      192
3   76,721            15,280    18      128
=== ================= ========= ======= ============================

The requirements' figure of about 71,000 cells was an estimate made before synthesis. The planned size of
the block is the trial synthesis's count at G = 2, about 55,000 cells, and the frozen netlist has 55,168.
The specification's limits bound the cell count at 110,000, twice the planned size, because synthesis
settings alone move the count by about half.

G = 3 lies nearest to the earlier estimate, but it needs eighteen SRAMs where the requirements fix twelve,
and eighteen macros do not fit one row along the south edge of the 2.2:1 core. G = 1 misses the
throughput. The block is therefore built at G = 2, with twelve SRAMs in one row and no logic added.
Release 3.0 adds the G = 3 size as a second block with its own outline (section 15).

13 RTL freeze
-------------

The RTL was frozen at commit bd75fb6, after the first full sign-off run of the routed layout. Its last
change defined the buffer manager's slot-state selection for the unused index 3, on the synthesis report's
warning that the read could pass the end of the table. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test. The frozen netlist set the outline: at 63% starting utilisation it
gave a core of 239.98 x 109.08 um and a die of 244.30 x 113.40 um (27,703 um2). The chip top reserves that
slot for both instances, so the outline is now fixed (section 9.1), and the specification's limits hold the
die area to it by a goal.

Release 1.1 changed the RTL once, for the power that the sign-off breakdown gave to the SRAMs' clocks:
commit 0f47802 adds each macro's registered chip enable to the enable of its clock gate and the
assertions of section 6. The bench, its coverage and mutants, the equivalence of the routed netlist with
the RTL, the four-state run and the scan shift through every chain passed on it (run record r12).

Release 1.2 left ``rtl/`` as release 1.1 froze it. Its one functional change, the held error flag of
section 8.2, was the patch ``eco/rtl.patch``, which the ECO of section 14 applied to a copy.

Release 2.0 is a full-layer revision and changes the RTL twice. The held error flag
(``wpe_error_hold`` and its set term on STATUS.ERROR) moves from the patch into ``rtl/``, and the bench's
``error_reset`` run joins the design files. The pixel inputs are captured in a port register with no
logic in front of it, which becomes the beat queue's second entry (section 3 and the Baddeck-WPE
interface, section 2), because their 300 ps budget leaves 305 ps at 625 ps and the push and identifier
compare behind them did not fit. Every other path class closed at 625 ps once synthesis worked at that
period, and a retiming of the candidate rows and the lanes that saved 266 um2 was not taken, since it
moved the starting utilisation below the window of section 9.1 without gaining setup margin at
sign-off (run record r19).

14 Metal-only ECO
-----------------

Release 2.0 carries no ECO. Release 1.2's change, the held error flag of section 8.2, is part of
``rtl/`` from release 2.0 on, and ``eco/`` holds no patch. The ECO stage (``make eco`` and its scripts
in ``flow/`` and ``scripts/``) stays in the Makefile for a later change, which brings its patches, its
wrapper and port bindings in ``eco/`` and its own sign-off configuration ``signoff/wpe_eco.toml``. The
stage last ran at release 1.2 (commit 538a871), as described below, and that commit holds its inputs.

Release 1.2 is built in two steps. The base is release 1.1's RTL, pins, outline, floorplan, grid and
targets with the spare cells of section 9.8 added, signed off by ``signoff/wpe.toml``. From its sign-off
on, the base's RTL, flow scripts and configuration stay as they are, so ``make`` rebuilds its database.
The ECO is a scripted stage, ``make eco``, on the base's routed database, and it changes the metal
alone. It has its own sign-off configuration, ``signoff/wpe_eco.toml``, which includes the locked limits
unchanged.

14.1 Patch
~~~~~~~~~~

Every RTL and test change is a patch in ``eco/``, which make applies to a copy of ``rtl/``, ``tb/``,
``model/`` and ``design.json`` in ``build/eco/src``. The patches are listed below.

======================== =====================================================================
Patch                    Change
======================== =====================================================================
``eco/rtl.patch``        ``wpe_error_hold`` and its set term on STATUS.ERROR (section 8.2)
``eco/tb.patch``         The bench run ``+test=error_reset``
``eco/design.patch``     That run in the design file
======================== =====================================================================

``+test=error_reset`` sends a record with the error flag at every ``clk`` edge from A-6 to A+1 of a
compute reset, at 25 phases of ``hclk`` against ``clk`` for each, and checks that STATUS.ERROR reads 1
after the reset and 0 after a write of 1. 128 of its 200 resets have no ``hclk`` edge between A+2 and
A+3. It also checks that a compute reset with no error record in flight leaves ERROR at 0 and at 1, and
that a fabric reset clears it. The patch adds to the bench and weakens none of its checks, and the
patched RTL also passes the locked bench unpatched.

The patched design is synthesised whole, as the reference of the sign-off's equivalence check. The
logic of the change is cut from it at base nets by ``eco/wpe_eco_patch.v``, which instantiates
``wpe_error_hold`` and joins its set term to the base's next state of ``error_flag`` behind
``hresetn``. That wrapper alone is synthesised onto the masters that the base's spare cells offer, read
from the routed base.

14.2 Mapping
~~~~~~~~~~~~

``flow/eco.tcl`` reads the base's routed database and binds each port of the wrapper to a base net by
query, as ``eco/bindings.tcl`` lists: each taken flop's clock to the leaf net of the nearest register of
that clock, since some leaves hang higher in the tree and reach their sinks earlier, ``hresetn`` to
its input buffer's net, the record's error flag to the inverted output of its flop, and ``error_flag``'s
data pin, which leaves its net for the wrapper's output. Each cell of the patch is drawn to the weighted
mean of its bound ports and its neighbours. A net from a flop into logic of the other clock pulls at a
hundredth of the weight, so each synchroniser stays in one place and the crossing takes the long wire.
Flops are then assigned first, each to the nearest free spare of its master, and gates after them. The
taken spares' pins leave their tie nets and join the patch's nets, which are named after the patched
RTL's registers where a flop drives them. No cell is added, removed, moved or resized, and fill stays.

14.3 Routing
~~~~~~~~~~~~

The router also moves neighbours and clock trunks in an incremental route, whatever their wire type, and
a tie net left holding its old wiring gives a short at a pin that leaves it. The ECO therefore routes the
changed nets alone, in a scratch session from the edited DEF, with every other net made special and its
shapes turned into special wires, which the router keeps as obstacles. The changed nets are those that
gained or lost a pin: the patch's own nets, the tie nets of the taken spares, the clock leaf nets that
gained a flop, and the base nets at the bound ports. Their new wiring is spliced into the edited DEF, the
router's rule check runs on the whole result, and a net-by-net comparison with the base fails on any
other net or any cell that differs. The GDS is streamed from that DEF.

14.4 Sign-off
~~~~~~~~~~~~~

``signoff/wpe_eco.toml`` shares the modes, ports, crossings and goals of the base
(``signoff/wpe.common.toml``) and adds the items below.

=========================== ==========================================================================
Item                        Value
=========================== ==========================================================================
Design file                 ``build/eco/design.json``, the patched RTL and bench
Reference netlist           The patched design synthesised whole
``[frozen]`` start          The base's routed DEF
``[frozen]`` keep           ``base_layers``, ``pins``, ``pin_order``, ``outline``
``[frozen]`` layers         M8, M9, V7 and V8, the grid's; the ECO routes on M2 to M7
Crossings                   ``held`` and ``acknowledge``, named by their output nets
Goals                       No cell added, removed, moved or resized; ``nets_rerouted`` at most the
                            trial run's count; the base's power goal
=========================== ==========================================================================

14.5 Result
~~~~~~~~~~~

The ECO took 16 spares and rerouted 25 nets, with no cell added, removed, moved or resized. Its sign-off
passed with 29 checks (run record r16). Setup at SS is the base's +12.2 ps, and hold at FF is +3.5 ps
against the base's +8.2 ps, on the path from ``hresetn`` into the acknowledge flop, since the spare
DFFHQNx1 asks twice the scan flop's hold time. The power at TT is 78.0 mW, as for the base.


15 The G = 3 derivative
-----------------------

``wpe_g3`` is a second hard macro built from the same RTL at the top of the size range. Its top module
(``rtl/wpe_g3.v``) has the ports of ``wpe`` and instantiates it as ``u_core`` with ``LANE_GROUPS`` = 3,
so every instance name of the derivative carries that prefix. It is closed at 1.47 GHz (680 ps) only, and
``make TOP=wpe_g3`` builds it beside ``wpe`` from the same commit.

15.1 Rate and channels
~~~~~~~~~~~~~~~~~~~~~~

Eighteen lane-group rows of work an RR give 384/3 = 128 cycles per RR, which is 1.47e9 / 128 = 11.48 M
RRs per second. 23 channels of 2160p60 need 23 x 489,600 = 11,260,800 RRs per second, at most 130.5
cycles each, so one instance serves 23 channels. The port must take three beats in four cycles, which
needs the foreseen pop of ``px_ready`` (interface, section 2). The workload run gives exactly 128.000
cycles per RR, and ``make TOP=wpe_g3 throughput`` holds that ratio to 128.

The fit must hand an RR's slot to its candidate pass within 256/3 = 85 steps of the RR's last beat. The
released fit does so in 61 steps (section 3), so its schedule is the same at every G.

15.2 Size
~~~~~~~~~

The first synthesis of ``wpe_g3`` gave 75,027 cells against the trial's 76,721, and the synthesis of the
released RTL 74,335, well inside what one sign-off level of this machine holds (about 110,000). The
specification's ``cells`` setting of 154,000 is twice the trial's count, the rule that gave ``wpe`` its
110,000, and is an allowance, not a size.

15.3 Outline and macros
~~~~~~~~~~~~~~~~~~~~~~~

The outline follows from the synthesized cells as the floorplan stage counts them (LEF sizes) and the
eighteen macros, at 63% starting utilisation on a 2.2:1 core. The derivation is given below.

=================================== ==============================================
Quantity                            Value
=================================== ==============================================
Standard cells, first synthesis     11,053.7 um2
Eighteen SRAMs, 16.72 x 42 um       12,640.3 um2
Core at 63%, 2.2:1                  287.65 x 130.75 um
Core taken                          5324 sites x 484 rows, 287.496 x 130.680 um
Margin                              2.16 um, eight rows, on every side
Die                                 291.816 x 135.000 um
Starting utilisation                63.07% at the first synthesis, 62.98% released
=================================== ==============================================

Eighteen macros need 301 um of row, more than the core's width, so they cannot all stand in the south
row. Groups 0 and 1 stand in the south row under the west and the centre, over equal shares of the span
from the core's west edge to group 2, in mirrored pairs as in ``wpe``. Group 2's six stand against the
east edge, which has no pins, in two mirrored columns of three that share one 3.26 um pin channel, at a
pitch of 164 rows. Every pin channel is covered by a hard blockage. Only the macros are placed by hand,
and the logic is left to the placer, since a fence around a lane group multiplied the histogram wire by
five at G = 2 (run record r06). Swapping groups 0 and 1 in the row (plan B) and putting group 2's columns
in the centre of the row were judged at global route and lost (run record r22).

The columns span the core's height, so no cell rails lie under the M9 straps above them, and the grid
reaches them through an M8 and M9 ring in the margin (0.4 um wires, 0.3 um apart). The feed points of
``signoff/wpe_g3.feed.toml`` are taken from this grid.

15.4 Pins
~~~~~~~~~

The 468 north pins stand at release 2.0's distances from the die's west edge (2.412 to 241.884 um), in
the same order, layer and size, so the same motion-estimation partition abuts either block. They are
placed by ``wpe``'s formula over its slot's core of 4444 sites, and ``make TOP=wpe_g3 north_pins`` holds
every row of the derivative's table to doc/north_pins.rst. The north edge east of 241.9 um has no pins.
The west pins keep their order, spread over the derivative's core height. The ID register reads
0x57504503.

15.5 Figures by block
~~~~~~~~~~~~~~~~~~~~~

The limits of ``wpe_g3`` are those of ``wpe`` at 680 ps (clocks, uncertainties, modes, port budgets,
layers, IR, Vt mix, macro power) with its own cell allowance, cycle goal (128) and power goal (133 mW,
1.5 times ``wpe``'s for 1.5 times its rate). Its die-area goal, at most 39,396 um2 from the die of its frozen netlist, is in the limits.
The sections above hold for both blocks but where the table below says otherwise.

======================== ============================== ==============================
Item                     ``wpe``                        ``wpe_g3``
======================== ============================== ==============================
Lane groups, SRAMs       2, 12                          3, 18
Compute clock            625 ps and 680 ps              680 ps
Cycles per RR, channels  192, 17 at 1.6 GHz             128, 23 at 1.47 GHz
Outline                  244.30 x 113.40 um, fixed      291.82 x 135.00 um
Macros                   one south row                  south row and two east columns
Power goal at TT         88.7 mW                        133 mW
Configuration            ``wpe_1g6.toml``, ``wpe.toml`` ``wpe_g3.toml``
Feed points              ``wpe.feed.toml``              ``wpe_g3.feed.toml``
ID register              0x57504502                     0x57504503
======================== ============================== ==============================

16 The wide-memory derivative
-----------------------------

``wpe_w128`` is a third hard macro for the chip's next product, which wants the G = 2 block in the same
slot at lower power. Its top module (``rtl/wpe_w128.v``) has the ports of ``wpe`` and instantiates it as
``u_core`` with ``LANE_GROUPS`` = 2 and ``WORD_ROWS`` = 2, so that each memory word holds two rows and
each lane group has three ``fakeram_256x128`` macros (16.72 x 84 um) in place of six ``fakeram_256x64``.
It is closed at 1.47 GHz (680 ps) in ``wpe``'s die with ``wpe``'s pins, so that it drops into either
instance's place, and ``make TOP=wpe_w128`` builds it beside the other two blocks from the same commit.
At ``WORD_ROWS`` = 1 the RTL elaborates exactly as before, and ``wpe`` and ``wpe_g3`` synthesize to their
released netlists byte for byte.

16.1 Memory mapping
~~~~~~~~~~~~~~~~~~~

Slot s of a lane group uses the group's macro s. Rows 2k and 2k+1 of the group's share form word k at
address k, the even row in bits 63:0. A share is 384/G rows, even at every G of the range (384, 192 and
128), so every word is whole, and zero-filled rows are written like any other. The RTL synthesizes with
the wide memory at G = 1 (31,723 cells) and G = 3 (75,015 cells), but only G = 2 is verified by the bench
and laid out.

Ingest writes one word per two rows. The write register takes each row at the step after it is
presented, as in ``wpe``, and a 64-bit staging register takes the write register's row at the next step,
so at the odd row's step the staging register holds the even row and the write register the odd one.
The macro's chip and write enables are set for the odd row alone, and the macro writes the staging
register into bits 63:0 and the write register into bits 127:64. The staging register adds 64 flops a
group, and the three macros' control registers replace six.

The candidate pass reads one word per two rows. The read is issued for the even row, and the macro is
clocked at the step edge at which the even row's read would reach a 256x64 macro. The read register
takes the low half at the next step edge, at which the macro's chip enable is low, so that its clock
gate stays closed, and the high half at the step edge after that. Each row therefore reaches the read
register at the same step as in ``wpe``, and the flags pipeline, the record latency and the bench's
beat offsets are unchanged (run record r31 compares every beat, record and reset edge of the ten
runs). The read mux keeps its six sources, half h of macro m being source 2m+h.

The high half's capture falls on the edge at which the same macro may be clocked for its next read, a
relation that ``wpe`` does not have, since there the two macros of a slot alternate. The read register
must take the old word at that edge. It is a hold relation from the macro's clock pin to the read
register, which the sign-off times at FF and ``make TOP=wpe_w128 sram_clock`` reports on its own. The
project's model of the macro (``tb/models/fakeram_256x128.v``) writes plainly, reads before it writes,
holds its output without ``ce_in`` and updates the output after the edge. The assertions
``low_half_taken`` and ``high_half_taken`` (``wpe_lane_group``) hold that each half is taken at its own
step edge with no edge on that macro between the read and the high half's capture, through stalls and
resets, and ``macro_clocked_on_access`` in ``wpe_sram_256x128`` holds, as for the 256x64 wrapper, that a
macro is clocked only in a step with its chip enable high. The bench also runs with the kit's model of
the wide macro (``make TOP=wpe_w128 kit_model_bench``).

16.2 Area budget
~~~~~~~~~~~~~~~~

The slot's core is 239.976 x 109.080 um (26,176.6 um2), and the six wide macros take 8,426.9 um2, as the
twelve narrow ones do. The window of 62.5 to 63.5% starting utilisation therefore leaves the cells
between 7,933 and 8,195 um2 as the floorplan counts them. The table below gives the first syntheses.

=============================== ====================== ======================
Quantity                        Synthesis at 680 ps    Synthesis at 625 ps
=============================== ====================== ======================
Cells (synthesis)               53,081                 55,819
Cells, floorplan count          7,918.6 um2            8,146.7 um2
Starting utilisation            62.44%                 63.31%
=============================== ====================== ======================

The estimate was about 56,500 cells. At the derivative's own period of 680 ps the netlist came 15 um2
under the window, because synthesis at 680 ps saved about 200 um2 against ``wpe``'s netlist at 625 ps,
more than the 142 um2 that release 2.0's adders had given, while the staging registers and the smaller
macro control added only about 11 um2. The area in reserve (the candidate-row half of release 2.0's
retiming) lowers the area and cannot help. ``wpe_w128`` is therefore synthesized at 625 ps, as ``wpe``'s
netlist is for both its grades, and laid out and signed off at 680 ps. The outline does not move.

16.3 Floorplan and pins
~~~~~~~~~~~~~~~~~~~~~~~

The die, core, rows, pins and grid are ``wpe``'s. Above an 84 um macro and its halo 88 rows (23.76 um)
remain. Each group's three macros stand at its own end of the south edge, group 0's at the south-west
corner under the stream pins and group 1's at the south-east corner, as a mirrored pair in the corner
sharing one pin channel and the third macro beside it with its pins towards the logic. Only the macros
are placed by hand. Putting the six together in the south-east under the record pins, the first plan,
was judged at global route and lost: it took 10 to 15% more wire, three times as many overflowing edges
at the first global route and more of M5 and M7 over the macros, and group 1's read data had to cross
group 0's macros (run record r27).

The north and west pins stand exactly where ``wpe``'s do (``make TOP=wpe_w128 north_pins`` compares the
table with doc/north_pins.rst), and ``make TOP=wpe_w128 lef_pins`` compares every signal pin of the LEF
view with ``wpe``'s. The supply pins are compared on M9, where the top joins them (integration notes,
section 5). The M9 straps are ``wpe``'s and the feed points those of ``signoff/wpe.feed.toml``. The M8
straps reach the east and west edges at 28 places in ``wpe`` and at 8 in ``wpe_w128``, since the 20 below
90 um stop at the tall macros. The top uses none of them, because the view blocks M1 to M8 over the
whole die but for the pin windows.

The rows beside the macros no longer share one x range, so the spare stage lays its grid of 10 x 5 cells
of 24.00 x 21.82 um over the rows that exist and gives no group to the 16 grid cells over macros and
pin channels. ``wpe_w128`` has 612 spare cells in 36 groups, and its spare reach on the legal placement
is 24.3 um over every register and 17.6 um over the register file (``wpe``: 24.5 and 21.2 um). ``wpe``'s
and ``wpe_g3``'s spare groups are as released.

16.4 Power
~~~~~~~~~~

The kit's Liberty view of the wide macro equals the 256x64's in everything but width and area: 1.345 pJ
of internal energy at each clock edge, 128.9 uW of leakage and the same timing. One 128-bit macro for
each slot gives the macros half the edges (one access per two rows) and half the leakage (six macros in
place of twelve). The specification's limits assume 2.4 mW for each wide macro in the IR and power
analysis, the requirements' 1.2 mW for a 256x64 macro scaled by its bits, so the six add the same 14.4 mW
as the twelve. Power at TT on the workload run is held to 72 mW, at least 5 mW below ``wpe``'s 77.1 mW at
680 ps at release 3.0.

16.5 Figures by block
~~~~~~~~~~~~~~~~~~~~~

The limits of ``wpe_w128`` are those of ``wpe`` at 680 ps (clocks, uncertainties, modes, port budgets,
layers, IR, Vt mix) with the wide macro's power, its own cell allowance (113,000), cycle goal (200, met at
192), power goal (72 mW) and die-area goal (27,704 um2, ``wpe``'s slot). Its configuration names the wide
macro and its model in place of the 256x64's. The table below extends that of section 15.5.

======================== ============================== ==============================
Item                     ``wpe``                        ``wpe_w128``
======================== ============================== ==============================
Memory word, SRAMs       one row, 12 ``fakeram_256x64`` two rows, 6 ``fakeram_256x128``
Compute clock            625 ps and 680 ps              680 ps
Cycles per RR, channels  192, 15 at 1.47 GHz            192, 15 at 1.47 GHz
Outline, pins, grid      244.30 x 113.40 um             the same
Macros                   one south row                  three at each end of the south edge
Power goal at TT         88.7 mW                        72 mW
Configuration            ``wpe_1g6.toml``, ``wpe.toml`` ``wpe_w128.toml``
Feed points              ``wpe.feed.toml``              ``wpe.feed.toml``
ID register              0x57504502                     0x57504506
======================== ============================== ==============================
