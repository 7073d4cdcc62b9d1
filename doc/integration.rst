Baddeck-WPE integration notes
=============================

Baddeck-WPE is handed to the chip top as a hard macro, ``wpe``, built and signed off as one flat level.
The chip carries two instances of the same views. Ports, protocols and registers are specified in the
Baddeck-WPE interface document, and the budgets in the Baddeck-WPE specification, section 10.

1 Hand-off views
----------------

Each block is handed over as one set of views. The views that the requirements allow in the repository
are committed in ``views/<top>/``: the LEF, the timing models and the SDC files, with a manifest that
names every view of the set by its SHA-256. The GDS, the netlist, the DEF and the SPEF are not
committed. ``make TOP=<top> handoff`` builds them, with the committed views, in ``build/<top>/handoff/``,
and the manifest names them by their hash only, so that a rebuilt file can be matched to the released
one. The views of ``wpe`` serve both grades of the compute clock, and only the SDC files differ between
the grades. The table below lists the set of ``wpe``; the derivatives' sets (sections 9 and 10) hold the
same views under their own names, with the SDC of their one grade.

=========== ======================================= ================================================= ==========
View        File                                    Content                                           Corners
                                                                                                      or modes
=========== ======================================= ================================================= ==========
LEF         ``wpe.lef`` (committed)                 Die outline, 575 signal pins with layer and
                                                    place, VDD and VSS pins on the 88 and 89 M9
                                                    straps, M1 to M8 blocked over the whole die
                                                    except a window at each signal pin on its own
                                                    layer (section 8.1)
Liberty     ``wpe_SS.lib``, ``wpe_TT.lib``,         Timing model of the routed block (section 11):    SS, TT, FF
            ``wpe_FF.lib`` (committed)              clock tree paths, setup and hold arcs on every
                                                    synchronous input, clock-to-output arcs on
                                                    every output, the block's leakage
SDC         ``wpe_func_SS.sdc`` to                  Constraints of the block as the timer writes      ``func``,
            ``wpe_1g6_shift_FF.sdc``, twelve        them, one file a mode, grade and corner, at       ``shift``;
            files (committed)                       680 ps and, with ``1g6_``, at 625 ps              SS, TT, FF
Manifest    ``manifest.txt`` (committed)            SHA-256 of every view of the set
GDS         ``wpe.gds`` (built)                     Routed layout without time stamps, with each
                                                    SRAM as a cell without layout
Netlist     ``wpe.v`` (built)                       Routed Verilog netlist with the eight scan
                                                    chains stitched, without fill and tap cells,
                                                    with the 552 spare cells
DEF         ``wpe.def`` (built)                     Routed layout as the flow writes it
SPEF        ``wpe_SS.spef``, ``wpe_TT.spef``,       The sign-off's extraction of the routed block,    SS, TT, FF
            ``wpe_FF.spef`` (built)                 one RC set for all corners
=========== ======================================= ================================================= ==========

The sizes of the sets are given below in MB (10^6 bytes), as release 4.1 builds them.

=============== ============ ============ ============
Set             ``wpe``      ``wpe_g3``   ``wpe_w128``
=============== ============ ============ ============
Committed       7.9          6.3          6.3
Built           450.0        625.1        465.6
=============== ============ ============ ============

A chip team rebuilds the views that are not committed from the release's commit with ``make
TOP=<top> handoff``, which runs the flow to the routed DEF, the sign-off's extraction of that DEF
alone (``signoff run signoff/<top>.toml --only parasitics``, in ``build/signoff/<top>-parasitics/``)
and the views' writers. ``make TOP=<top> views_layout`` compares the rebuilt GDS, netlist and DEF with
the manifest, and ``python3 scripts/views_manifest.py check views/<top> build/<top>/handoff FILE...``
any other built view. Every view rebuilds byte for byte. The GDS is written without the writer's time
stamps, and the extractor's date line in the SPEF is left empty in the hand-off copy. No view names a
commit or a sign-off run. The build writes its commit to ``build/<top>/handoff/commit``, and the run
records name the runs. Every committed view begins with a line naming its generator.

The views are built before the whole sign-off run, from the extraction-only run. The whole run then
compares each committed view with the one just built (its ``rebuilt`` check, ``[[rebuilt]]`` in each
configuration), and ``make same_spef`` requires the whole run's extraction to equal the hand-off SPEF,
the date line aside. The layout tool's own extraction is not used: it differs from the sign-off's by up
to about 12 ps on the same layout (run record r29).

Each timing model is written in a session of its own, because with several corners loaded the fast model
would take the slow corner's clock-to-output delays and hide hold misses at the top. The models are
written from the constraints without their driving cells, so that no arc counts the block's assumed
drivers, and the top times the ports with its own.

The kit has no layout for ``fakeram_256x64``, so the GDS references each of the twelve macros by that
name without defining it, and the top's GDS merge must fill or accept that cell as the kit's flow does.
The macro has a typical timing view only, read at every corner with a 10% derate, so the figures of
paths through it are estimates. Each Liberty file says so in its header.

The hand-off GDS is a copy of the GDS that the sign-off run judged, and its SHA-256 equals the one in
that run's record. It is streamed from the routed DEF without the writer's time stamps, so two builds
of one DEF give the same file.

The port budgets in the SDC count from the register whose clock arrival is nearest the mean, and the
sign-off picks that register in each corner's session of its own. Registers within a fraction of a
picosecond of the mean share different lengths of clock tree with the port registers, so the slack
of a port path moves by up to 3.5 ps with the pick. A file written for all corners names one register
and reproduced the sign-off's port slacks only within 0.73 ps (run record r39). The files by corner name
the sign-off's own register and reproduce them exactly (section 8), so the set holds one file a mode,
grade and corner, and a file for all corners is not handed over.

2 Clocks and resets
-------------------

The top provides the clocks and resets below.

=============== =================================================================================
Signal          What the top provides
=============== =================================================================================
``clk``         625 ps (1.6 GHz) or 680 ps (1.47 GHz) in ``func``, by the grade, and 5 ns in
                ``shift``, within 20 ps setup and 8 ps hold uncertainty
``hclk``        2 ns (500 MHz) in ``func`` and 5 ns in ``shift``, asynchronous to ``clk``
``rst_n``       Active low, at any time, held low for at least five ``clk`` periods plus two
                ``hclk`` periods (7.4 ns in ``func``) with both clocks running
``hresetn``     Active low, released synchronously to ``hclk`` by the fabric, within the 1.0 ns
                AHB input budget; at power-up low for at least four ``hclk`` edges (8 ns)
``scan_en``     0 in ``func`` and 1 in ``shift``, static within each mode
=============== =================================================================================

The Liberty models, written from the 2.0 layout with the SDC at 625 ps, are the same for both grades
except for the period that they are read at. Their clock insertion delays are listed below, from an
ideal edge at the clock pin to the block's registers, with the model's minimum period (run record r19;
release 1.2 in brackets, run record r16). Release 2.0's tree reaches the ``clk`` registers 8 to 12 ps
earlier than release 1.2's and the ``hclk`` registers about 1 to 2 ps earlier; the top must balance its
clocks to the new figures.

======= ================================ ================================ ========================
Corner  ``clk`` (ps)                     ``hclk`` (ps)                    ``clk`` minimum period
======= ================================ ================================ ========================
SS      198.0 to 231.4 (208.8 to 243.5)  70.6 to 77.7 (72.1 to 79.5)      609.0 ps (667.9 ps)
TT      151.4 to 178.1 (160.8 to 187.7)  53.8 to 59.2 (54.9 to 60.1)      447.0 ps (477.8 ps)
FF      124.9 to 148.8 (132.6 to 156.8)  44.2 to 49.0 (45.2 to 49.7)      399.3 ps (412.0 ps)
======= ================================ ================================ ========================

The port budgets (Baddeck-WPE specification, section 10) count from the mean clock arrival at the
block's port registers, not from the clock pin. Sign-off measures that arrival, with the BUFx2 that the
constraints assume driving the clock pin, as 245.6 ps at SS, 183.2 ps at TT and 149.0 ps at FF for
``clk``, and 88.3, 65.8 and 53.2 ps for ``hclk`` at release 2.0 (259.7, 193.6 and 157.0 ps, and 89.8,
66.9 and 54.1 ps at release 1.2). The top balances the clocks of the motion-estimation partition and of
the fabric to that arrival. The budgets are fixed in ns, so at 625 ps the block keeps 55 ps less inside
it on every ``clk`` port, and the pixel inputs now go straight into flops. The Liberty models give only
the shortest and longest clock tree paths, and timed with the middle of those as the neighbours' clock
they leave more margin than the block's own constraints do: +68.0 ps against +43.0 ps of setup on the
pixel inputs at SS at 625 ps (+98.0 ps under the block's constraints at 680 ps), and +17.5 ps against
+12.4 ps of hold on the AHB inputs at FF (``make port_margins`` and ``make check_views``, run record
r19; release 1.2 gave +37.3 against +16.3 ps and +10.3 against +2.9 ps at 680 ps). The top should judge
the ports by the budgets, which the block meets in every mode and corner at both grades. The block's
constraints assume that a BUFx2-class cell drives every input, clocks included, and that every output
sees about 4 fF, so the top must keep to that or time the ports again with the actual drivers and
loads.

The reset of each domain runs as the Baddeck-WPE interface, section 8, describes, and is summarised
below.

=============== =================================================================================
Reset           Sequence
=============== =================================================================================
``rst_n``       Synchronised to ``clk`` on both edges. With A the first ``clk`` edge at which
                the synchroniser has taken the fall, ``px_ready`` and ``rec_valid`` fall at A+1,
                the synchronised reset rises at A+2 and the compute registers clear at A+3. With
                B the same edge for the rise, the reset falls at B+2, ``px_ready`` rises at B+3
                and the first beat can transfer at B+4. In ``hclk``, ``rst_n`` passes a two-flop
                synchroniser, RECORDS and ERRORS read 0 from the second ``hclk`` edge after the
                fall, and two edges after the rise the thresholds are sent again.
``hresetn``     Synchronous to ``hclk``, acting at every edge at which it is low. The thresholds
                return to their defaults, STATUS.ERROR and the held error flag clear and the
                defaults are sent to the compute side. The compute domain and both streams go on
                unchanged.
=============== =================================================================================

At power-up both resets are asserted together with both clocks running.

Release 2.0 changes the pixel port's timing by one cycle and nothing else at the ports. A beat that
transfers at edge t reaches the beat queue's head after edge t+1, one cycle later than before, so every
record follows its beats one cycle later. Since ``px_valid`` feeds no logic, ``px_ready`` can stay low
for one cycle more after a cycle in which the port was ready and no beat was offered. The protocol, the
record order and content, the register map and the resets are release 1.2's (Baddeck-WPE interface,
section 2). Release 1.2's change stays: every record sent with its error flag up to edge A+1 of a compute
reset sets STATUS.ERROR, and ``hresetn`` must be low for four ``hclk`` edges at power-up (sections 6.2,
8.1 and 8.3 of the interface).

A reset of one domain alone leaves the other running. The two instances may share their clocks and
resets or take them apart, since nothing in the block couples them.

3 North edge and its acceptance
-------------------------------

The stream and record pins, 468 in all, lie on the north edge in the order of the motion-estimation
partition's floorplan, from ``px_data[0]`` at the west end to ``rec_data[191]`` at the east end
(Baddeck-WPE interface, section 9.1). Each instance is placed unmirrored (R0) with its north edge facing
its partition, because a mirrored or rotated placement would reverse the order or move it to another
edge. The pixel stream has a budget of 300 ps and the record bus of 270 ps, both ways.

Every north pin is on M5, 0.024 um wide and 0.432 um deep, with neighbouring centres 0.480 or 0.528 um
apart. The North-edge pin table, generated from the routed layout, gives each pin's position, name,
centre from the block's west edge, layer, width and depth. The pin list is written for acceptance by the
owner of the motion-estimation partition, and that acceptance is open.

4 West edge
-----------

The AHB-Lite, clock, reset and scan pins, 107 in all, lie on the west edge, and the LEF gives their
positions. Each instance is a separate AHB-Lite slave, selected by an ``hsel`` of its own, with a 4 KB
window, of which it decodes ``haddr[11:2]``. It inserts no wait states and always answers OKAY. The ID
register reads 0x57504502 in both instances, so software tells them apart by address.

5 Power and IR drop
-------------------

The block's supply pins are its M9 straps, one VDD and one VSS strap in every 2.7 um, each running from
the south edge to the north edge. The top feeds them from its Pad-layer mesh, the only layer above M9, as
the Baddeck-WPE specification, section 9.5, describes. The top's requirements are listed below.

=========================== ===============================================================================
Item                        Requirement
=========================== ===============================================================================
Mesh                        Pad-layer stripes running east to west over the whole block, VDD and VSS
                            alternating, 50 um apart for each net
Joints                      V9 arrays between each stripe and every M9 strap of its net that it crosses
Placement                   VDD stripes at 19.2 um and 69.2 um, VSS stripes at 44.2 um and 94.2 um above
                            the block's south edge, in both instances
Bumps                       Power bumps of each net on its stripes
=========================== ===============================================================================

The trial top of section 8 builds this mesh from the views: Pad stripes 2 um wide at the heights above,
with a V9 array at each crossing of a stripe and an M9 strap of its net, 708 arrays over two ``wpe``
instances. The layout tool's power-grid check reaches both supply pins of each instance from the
stripes alone. It joins the grid and does not analyse its drop.

The 3% IR limit of the requirements is shared out between the levels, because their drops add. From these
crossings the block holds its static IR drop within 2% of the supply on each rail (14 mV at 0.7 V), with
1.2 mW assumed for each of its twelve SRAMs, at any height of the stripes within one 50 um period of the
mesh. The top must hold the drop of its bumps, its Pad-layer mesh and V9 to the crossings within the
remaining 1% (7 mV), carrying the current of both instances. A top that joins the straps at fewer points
or only at the block's edges must repeat the block's analysis with its own feed points, because the drop
along the straps depends on them.

The power of the cells comes from the sign-off power analysis at TT with the activity of the workload
run, and it counts twice on the chip. Release 2.0 draws 81.9 mW for each instance at 1.6 GHz and
76.7 mW at 1.47 GHz at TT on that workload, 163.8 and 153.4 mW for the two, with the requirements'
1.2 mW for each SRAM included (release 1.2: 78.0 and 156.1 mW at 1.47 GHz; release 1.1: 78.8 mW; release
1.0: 110.9 mW). The same work takes 513.7 nJ at 1.6 GHz and 522.1 nJ at 1.47 GHz (release 1.2: 531.0
nJ), since the run is 8% shorter at 625 ps. IR drop at the 1.6 GHz grade is 1.35% on VDD and 0.59% on
VSS (run record r19). Of the 32.1 mW that release 1.1 saved against 1.0,
32.9 mW is in the SRAM macros, whose clocks stop between accesses. The spare cells draw no measurable power. That clock energy is the kit model's, the SRAM's views being typical only, so the saving on
the macros is a figure of that model and not of a measured memory (Baddeck-WPE specification, section
9.7).

6 Scan
------

Each instance has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 shift on
``clk`` and chain 7 on ``hclk``, both at 5 ns with ``scan_en`` high. The scan ports take the budget of
their chain's clock, 300 ps for chains 0 to 6 and 1.0 ns for chain 7. Inside the block ``scan_en`` reaches
every scan flop and the test enable of every clock gate through a buffer tree, so the top drives
it from one pin. The chains are stitched by location in the layout and ordered along the clock tree once it is
built. Chains 0 to 6 hold 1,604 or 1,605 flops and chain 7 holds 163, as the hand-off netlist gives
them. The kit's scan flop has an inverting output only,
so whether a chain returns its input true or inverted follows from the stitched netlist. The chains of the two instances are independent, and the top may join them or
bring them out apart.

7 Two instances
---------------

Both instances use the same GDS, LEF, Liberty, netlist and SPEF, built with ``LANE_GROUPS`` = 2. Each
takes a pixel stream from the motion-estimation partition that it faces and returns records to it,
each is a separate AHB-Lite slave, and each holds its 2% share of the IR budget by itself. The instances
have in common only what the top gives both, such as the clocks, the resets and the scan enable.

8 Checks on the views
---------------------

``make check_views`` reads the views back once in a top that exists only for the check: an outline of
508.59 x 123.40 um holding both instances side by side, unmirrored, with every input driven by a BUFx2
and every output loaded with 4 fF, at the budgets and uncertainties of the block's constraints. It found
the items below on the views of run record r09 (release 1.0), again on those of run records r12
(release 1.1) and r16 (release 1.2), and on those of release 2.0 at 625 ps (run record r19), whose LEF
pins equal release 1.2's, supplies included (``make lef_pins`` with 1.2's LEF as ``LEF_REFERENCE``).

- The netlist links to the kit's LEF and Liberty, every scan chain meets a register at both ends, each
  SPEF annotates every net that has a load, and the four SDC files load with their clock periods.
- The LEF, the netlist and the three models name the same 575 ports in the same directions. The LEF
  holds 107 pins on M4 on the west edge and 468 on M5 on the north edge, VDD and VSS on their M9
  straps, and obstructions over M1 to M8 across the whole die except exactly one window at each
  signal pin on the pin's own layer (section 8.1).
- Every model has setup arcs on 310 inputs, hold arcs on 309 and clock-to-output arcs on 225 outputs,
  each on its interface's clock. The 38 ports without arcs are the unread inputs and constant outputs
  that the sign-off configuration lists, and ``scan_en``, which ``func`` holds at 0. ``rst_n`` has a
  setup arc and no hold arc.
- No model is slower than its clock, and every interface keeps a positive margin within its budget at
  SS, TT and FF.

The worst margins that the models of release 4.1 leave at 625 ps are listed below, setup at SS and
hold at FF, the worse of the two instances (``make check_views`` on the committed views of 33b3246),
with release 2.0's on its own layout (run record r19). The layout changed at release 3.0 (run record
r24), and the models of 4.1 carry the block's 5% derate in their clock tree paths and clock-to-output
arcs (section 11), which the earlier models left at nominal delay, so the margins moved with both.

=============================== ======= ======== ============ =========== ============ ===========
Interface                       Clock   Budget   Setup at SS  Hold at FF  2.0 setup    2.0 hold
=============================== ======= ======== ============ =========== ============ ===========
Pixel stream inputs             clk     300 ps   +35.4 ps     +31.6 ps    +68.0 ps     +26.7 ps
``px_ready``                    clk     300 ps   +71.6 ps     +73.9 ps    +81.7 ps     +76.9 ps
``rec_ready``                   clk     270 ps   +85.0 ps     +45.2 ps    +140.4 ps    +39.2 ps
``rec_valid``, ``rec_data``     clk     270 ps   +96.0 ps     +27.6 ps    +122.5 ps    +35.7 ps
AHB inputs                      hclk    1.0 ns   +652.3 ps    +14.9 ps    +655.4 ps    +17.5 ps
AHB outputs                     hclk    1.0 ns   +595.2 ps    +45.1 ps    +654.9 ps    +51.0 ps
Scan chains 0 to 6, in and out  clk     300 ps   +53.2 ps     +39.4 ps    +87.7 ps     +26.7 ps
Scan chain 7, in and out        hclk    1.0 ns   +789.9 ps    +15.0 ps    +801.8 ps    +15.2 ps
=============================== ======= ======== ============ =========== ============ ===========

8.1 Pin windows
~~~~~~~~~~~~~~~

A router finds no way into a pin that lies inside an obstruction of its own layer, so the LEF opens the
M4 and M5 obstructions at each signal pin. A window spans the pin's depth (0.432 um) and one routing pitch
(0.048 um) beyond each side of the pin across the layer's direction, so it is 0.120 um wide for a pin of
0.024 um. As drawn metal the obstruction next to a window would be wide and would ask 0.072 um of
spacing, more than the window leaves, so it carries the layer's minimum width (0.024 um) as its
design-rule width. The block's route keeps its own spacing to each pin, and the top's wire lies on the
pin's track inside the window. The read-back requires M1 to M8 covered over the whole die except exactly
those windows, and ``make TOP=wpe_w128 lef_pins`` still finds the signal pins of ``wpe_w128`` equal to
those of ``wpe``.

8.2 Trial top
~~~~~~~~~~~~~

After the read-back, ``make check_views`` builds a trial top of two instances as a chip team would,
from the views alone: the LEF, the models and the SDC from ``views/<top>/`` (``VIEWS_DIR``), and the
netlist and SPEF that ``make handoff`` builds, each read only once its SHA-256 equals the manifest's. It
is a check of the views and not a deliverable. The two instances stand side by side and unmirrored,
4.8 um inside the outline, with a channel of about 20 um between them. Each west pin of the west
instance and each north pin of both meets a top port straight across the margin, in the pin's layer
and size, and the east instance's west pins go to ports on the nearer of the south and north edges
along the channel. The instances share ``rst_n``, ``hresetn`` and ``scan_en``. Every other pin has a
port of its own, and one clock drives the two ports of each domain, so that the top adds no skew that a
chip's clock tree would balance. The grid is the Pad mesh of section 5. The router routes every net on
M2 to M7, globally and in detail.

The trial top fails on any item below.

========================= ===========================================================================
Item                      Requirement
========================= ===========================================================================
Manifest                  Each view read equals its hash in the manifest, and the manifest and its
                          checker exist
Straps                    One M9 strap of each net every 2.7 um across the LEF
Grid                      A V9 array from each stripe onto every M9 strap of its net that it crosses,
                          and none onto the other net
Power-grid check          The layout tool's check reaches the supply pins of both instances from the
                          Pad stripes alone
Route                     No violation left by the router
Pins                      Every pin of every net, the instances' and the top's, joined by the net's
                          own wires and vias
Obstructions              No wire or via of the top on an obstruction of an instance, judged on the
                          shapes, because this router reaches a pin that an obstruction covers
Timing                    Every interface timed with the models in both modes at SS and FF and flat at
                          SS on the same ports, every loaded net of the flat reading annotated, and
                          no slack below zero
========================= ===========================================================================

Each mode is timed with the clocks, uncertainties and ``scan_en`` value of the block's SDC of that mode
(``wpe`` at its 1.6 GHz grade), at 5 ns for ``shift``. Inputs are driven by a BUFx2, outputs see 4 fF, and
each budget counts from the middle of the model's clock tree paths at the corner, as in the read-back.
The models carry the block's derates in their arcs, so the model reading derates only the top's wires,
and the flat reading takes the block's derates from its SDC. The flat reading places each instance's
netlist under its instance with that instance's SPEF and the top's own wires as the layout tool
extracts them. A ``shift`` model is used where the views hold one (``<top>_shift_<corner>.lib``), and
the ``func`` model otherwise. The results of release 4.1's views (run record r38) are listed below.

=============================== =============== =============== ===============
Figure                          ``wpe``         ``wpe_g3``      ``wpe_w128``
=============================== =============== =============== ===============
Outline                         518.40 x        613.44 x        518.40 x
                                123.12 um       144.72 um       123.12 um
Nets, pins joined               1,147, 2,297    1,147, 2,297    1,147, 2,297
Router violations               0               0               0
V9 arrays                       708             864             708
Worst setup, models at SS       +35.3 ps        +67.5 ps        +87.6 ps
Worst hold, models at FF        +15.1 ps        +16.0 ps        +13.1 ps
=============================== =============== =============== ===============

The flat reading against the models' at SS in ``func`` is listed below for ``wpe``: the flat worst slack,
and in brackets the flat slack less the model's. ``wpe_g3`` and ``wpe_w128`` give the same pattern
(run record r38).

=============================== ======= ==================== ====================
Interface                       Clock   Setup at SS          Hold at SS
=============================== ======= ==================== ====================
Pixel stream inputs             clk     +35.3 ps (+0.0)      +77.6 ps (-0.3)
``px_ready``                    clk     +63.1 ps (-21.8)     +158.8 ps (-20.4)
``rec_ready``                   clk     +84.6 ps (+0.1)      +100.2 ps (-0.1)
``rec_valid``, ``rec_data``     clk     +87.3 ps (-22.1)     +74.1 ps (-15.9)
AHB inputs                      hclk    +557.2 ps (+0.0)     +47.0 ps (-0.1)
AHB outputs                     hclk    +568.6 ps (-22.3)    +100.6 ps (-9.6)
Scan chains 0 to 6, in          clk     +48.4 ps (+0.6)      +105.9 ps (-0.5)
Scan chains 0 to 6, out         clk     +91.2 ps (-20.1)     +97.2 ps (-16.9)
Scan chain 7, in                hclk    +868.8 ps (+0.8)     +45.6 ps (-0.7)
Scan chain 7, out               hclk    +785.6 ps (-12.5)    +145.8 ps (-11.7)
=============================== ======= ==================== ====================

The inputs agree within 1 ps (within 3.7 ps on ``wpe_w128``). Every output reads 9 to 25 ps worse flat
than with the models, for setup and for hold. On the path from ``wpe_0``'s reset synchroniser to
``rec_valid`` the model gives an arrival of 436.2 ps at the port and the flat netlist 457.7 ps, a ratio
of 1.05, which is the block's late derate. Timed flat without the derates the same path arrives at
435.9 ps. The models' clock-to-output arcs hold no derate, so a top that times the outputs on the
models is optimistic by about 5% of each clock-to-output path. The trial top reports these differences
and does not judge them, since the model validation holds the tolerance.

``make check_gds`` holds the hand-off GDS to the sign-off and to the LEF (run record r39). It fails
unless each of the items below holds.

- Its SHA-256 equals the one that each sign-off run of the block read as ``build/<top>/final.gds``
  (``wpe`` and ``wpe_1g6`` for ``wpe``).
- Its one top cell is named after the block, and its bounding box equals the LEF's outline, with the
  LEF's ``ORIGIN`` and ``FOREIGN`` points applied.
- Every cell under the top has layout, except the SRAM macro, which is referenced without layout.
- Every label stands inside a shape of the LEF pin of its name on its own layer, and every LEF pin, signal
  and supply, has such a label on each layer of its shapes (575 signal pins on M4 and M5, VDD and VSS
  on M8 and M9).

``make check_sdc`` times the routed block (DEF and hand-off SPEF, one corner a session) twice for each
SDC file and corner, once with the hand-off SDC and once with the sign-off's own constraints and
``[[mode]]`` variables, both with the Liberty files that the sign-off read. The second reading must
reproduce the worst setup and hold slack at register and port endpoints that the sign-off run
records. For every interface group of the read-back above, for the register-to-register paths and for
each ``set_false_path``, ``set_max_delay`` and ``set_multicycle_path`` of the constraints, the two
readings must agree within 0.5 ps in worst setup and worst hold slack and exactly in the number of
endpoints. The hand-off SDC must carry each exception once and hold no command that the timer does not
write, and ``check_setup`` must report on it exactly what it reports on the sign-off's constraints.
There it is not empty: the clock pins of the 84 spare flops are tied, the first stages of the two reset
synchronisers are timed only by the bound on ``rst_n``, and ``rst_n`` has that bound in place of an
input delay.

On the layouts of release 4.0 and that release's sign-off runs, the files by corner of all three blocks
gave exactly the reference's figures in every view and corner, and the reference reproduced
every slack of the runs' reports within the rounding of the report (run record r39). The files for
all corners of ``wpe`` missed the reference by up to 0.73 ps at TT, because they name one register for
all corners (section 1).

Not checked on the views: the trial top checks its routing against the router's own rules only, without
the sign-off's DRC, and it neither analyses the top's IR drop nor times the top with the sign-off's
extraction of its wires. A strap missing at either end of the block is not seen by the strap check. The
timing writer leaves out the exceptions with ``-to``, which are the bounds of the clock-domain
crossings, and no port path crosses clocks. The SDC check compares neither the minimum pulse width nor
the minimum period.

9 The derivative wpe_g3
-----------------------

``wpe_g3`` is the same design at three lane groups (Baddeck-WPE specification, section 15), a hard macro
of its own for a chip that needs 23 channels of 2160p60 an instance at 1.47 GHz. Its views are committed
in ``views/wpe_g3/`` and built by ``make TOP=wpe_g3 handoff`` into ``build/wpe_g3/handoff/`` under the
names of section 1 with ``wpe_g3`` in place of ``wpe`` (LEF macro, GDS cell and Liberty cell
``wpe_g3``), with SDC files for ``func`` and ``shift`` at 680 ps only, one at each corner. It differs from ``wpe`` in the items below, and everything else
of these notes holds for it.

- Outline: 291.816 x 135.000 um. The LEF blocks M1 to M8 over the whole die except a window at each
  signal pin on its own layer (section 8.1), and VDD and VSS stand on 106 M9 straps each.
- Pins: the same 575 signal pins. The 468 north pins stand at ``wpe``'s distances from the west edge
  (doc/north_pins.rst applies unchanged), and the north edge east of 241.9 um and the east edge have no
  pins. The 107 west pins keep their order over the taller edge, one every 1.22 um.
- Latency: a beat is in the head one cycle after it is taken, as in ``wpe``. An RR's record is loaded
  within the steps that the specification, section 3, gives for G = 3, counted from the edge at which
  its last beat is taken, and records follow one every 128 cycles on a stream without gaps.
- Clock insertion in the SS model: ``clk`` 220.4 to 279.4 ps (middle 249.9 ps), ``hclk`` 70.6 to 85.2
  ps. The SS model's minimum period is 666.3 ps.
- Power: 110.1 mW at TT on the workload run at 1.47 GHz with 1.2 mW for each of its eighteen SRAMs,
  against the specification's 133 mW. Its own IR drop is 1.12% under the feed points of
  ``signoff/wpe_g3.feed.toml``, within the block's 2% share.
- ID register: 0x57504503.
- Acceptance: the north-edge pin list is that of ``wpe``, so one acceptance by the motion-estimation
  partition's owner covers both blocks.

The views were read back in a top of two ``wpe_g3`` instances (603.63 x 145.00 um) by ``make TOP=wpe_g3
check_views``, with the checks of section 8. The worst margins that its models of release 4.1 leave at
680 ps, setup at SS and hold at FF, are listed below.

=============================== ======= ======== ============ ===========
Interface                       Clock   Budget   Setup at SS  Hold at FF
=============================== ======= ======== ============ ===========
Pixel stream inputs             clk     300 ps   +67.9 ps     +36.0 ps
``px_ready``                    clk     300 ps   +92.3 ps     +77.5 ps
``rec_ready``                   clk     270 ps   +160.4 ps    +34.3 ps
``rec_valid``, ``rec_data``     clk     270 ps   +122.5 ps    +31.3 ps
AHB inputs                      hclk    1.0 ns   +645.5 ps    +15.8 ps
AHB outputs                     hclk    1.0 ns   +645.2 ps    +43.0 ps
Scan chains 0 to 6, in and out  clk     300 ps   +87.6 ps     +35.8 ps
Scan chain 7, in and out        hclk    1.0 ns   +784.3 ps    +18.8 ps
=============================== ======= ======== ============ ===========

10 The derivative wpe_w128
--------------------------

``wpe_w128`` is the G = 2 design with two rows to a memory word on six ``fakeram_256x128`` macros
(Baddeck-WPE specification, section 16), a hard macro of its own for the next product, which wants the
G = 2 block in the same slot at lower power. It drops into either instance's place of ``wpe``: the die
(244.30 x 113.40 um), the 575 signal pins and the M9 supply straps are ``wpe``'s, and ``make
TOP=wpe_w128 lef_pins`` compares its LEF view with ``wpe``'s (signal pins whole, supplies on M9). Its
views are written by ``make TOP=wpe_w128 handoff`` into ``build/wpe_w128/handoff/`` under the names of
section 1 with ``wpe_w128`` in place of ``wpe``, committed in ``views/wpe_w128/``, with SDC files for
``func`` and ``shift`` at 680 ps only, one at each corner. It differs from ``wpe`` in the items below, and everything else of these notes holds for it.

- Grade: 1.47 GHz (680 ps) only, 15 channels of 2160p60 an instance, as ``wpe`` at that grade.
- Memory: six 256x128 macros, three at each end of the south edge, in place of the SRAM row. The M8
  straps reach the east and west edges at 8 places in place of 28; the view blocks M1 to M8 over the
  whole die but for the pin windows, so the top uses none of them.
- Latency: the same as ``wpe``'s in every run of the bench, beat for beat and record for record (run
  record r31).
- Clock insertion in the models: ``clk`` 192.2 to 242.7 ps at SS (middle 217.4 ps) and 119.1 to 154.1
  ps at FF, ``hclk`` 43.1 to 53.4 ps at SS. The SS model's minimum period is 668.6 ps.
- Power: 68.4 mW at TT on the workload run at 1.47 GHz with 2.4 mW for each of its six macros, against
  the specification's 72 mW and ``wpe``'s 77.1 mW. Its own IR drop is 1.19% under the feed points of
  ``signoff/wpe.feed.toml``, within the block's 2% share.
- ID register: 0x57504506 (bit 2 marks the wide memory).
- Acceptance: the north-edge pin list is that of ``wpe``, so one acceptance by the motion-estimation
  partition's owner covers the three blocks.

The views were read back in a top of two ``wpe_w128`` instances (508.59 x 123.40 um) by ``make
TOP=wpe_w128 check_views``, with the checks of section 8. The worst margins that its models of release
4.1 leave at 680 ps, setup at SS and hold at FF, are listed below.

=============================== ======= ======== ============ ===========
Interface                       Clock   Budget   Setup at SS  Hold at FF
=============================== ======= ======== ============ ===========
Pixel stream inputs             clk     300 ps   +108.1 ps    +31.1 ps
``px_ready``                    clk     300 ps   +91.1 ps     +65.4 ps
``rec_ready``                   clk     270 ps   +196.2 ps    +34.0 ps
``rec_valid``, ``rec_data``     clk     270 ps   +117.0 ps    +32.8 ps
AHB inputs                      hclk    1.0 ns   +614.4 ps    +13.0 ps
AHB outputs                     hclk    1.0 ns   +631.9 ps    +56.9 ps
Scan chains 0 to 6, in and out  clk     300 ps   +77.0 ps     +38.1 ps
Scan chain 7, in and out        hclk    1.0 ns   +692.0 ps    +92.8 ps
=============================== ======= ======== ============ ===========

11 Timing models
----------------

Each block is handed over with a Liberty model at SS, TT and FF (``<top>_SS.lib``, ``<top>_TT.lib``,
``<top>_FF.lib``), written by ``make handoff`` from the routed database with the sign-off run's
extraction, one corner in a session, from the constraints of ``func`` without their driving cells. The
same model times ``func`` and scan shift. ``scan_en`` has no arc in any model, because the block's
constraints hold it by case analysis, 0 in ``func`` and 1 in ``shift``, and the top must hold it the same
way (Baddeck-WPE specification, section 10.6). The ``func`` model already carries the setup and hold
arcs of ``scan_in[7:0]`` and the clock-to-output arcs of ``scan_out[7:0]``, and the clock trees are the
same in both modes. Models written with ``scan_en`` held at 1 (``make shift_models``) came out equal to
the ``func`` models in every arc of every block at every corner, within 0.2 ps, so no ``shift`` model is
handed over. The top times scan shift at 5 ns on both clocks with the ``func`` model.

The model's writer gives its setup and hold arcs the constraints' 5% on-chip variation, but writes the
clock tree paths and the clock-to-output arcs at nominal delay. Those tables are therefore scaled by the
constraints' early and late derates (0.95 and 1.05) when the model is written, since every cell and net
on those paths carries that derate in the block's own timing.

11.1 Leakage
~~~~~~~~~~~~

Each model carries the block's leakage at its corner as the cell's leakage power
(``cell_leakage_power``, in the library's unit of 1 pW). It is summed over every instance of the routed
database that has a Liberty view, at the timer's default signal probabilities. The SRAM macros have a
typical view only, which is read at every corner, so their share is the same at each corner and the
figure is an estimate. The leakage of each model is listed below.

=============== =========== =========== =========== ============================================
Block           SS (mW)     TT (mW)     FF (mW)     Of which SRAMs, at every corner (mW)
=============== =========== =========== =========== ============================================
``wpe``         2.310       1.644       1.605       1.547 (12 x 128.9 uW)
``wpe_g3``      3.235       2.433       2.388       2.320 (18 x 128.9 uW)
``wpe_w128``    1.393       0.847       0.818       0.773 (6 x 128.9 uW)
=============== =========== =========== =========== ============================================

11.2 Dynamic power
~~~~~~~~~~~~~~~~~~

Dynamic power is not modelled per pin. The block's power is that of the sign-off power analysis at TT
with the activity of the workload run, which carries 48 region-references (RRs), with the power that the
specification assumes for each SRAM added (1.2 mW for a 256x64 macro, 2.4 mW for a 256x128 macro). The
table below gives it per block and grade, with that allowance apart, the leakage of the TT model, and
the energy of one RR as the run's energy over its 48 RRs.

===================== ========== ========== ========== ========== ============ ==================
Block and grade       Power      SRAM       Leakage    Dynamic    Energy per   Of which SRAM
                      (mW)       allowance  at TT      power      RR (nJ)      allowance (nJ)
                                 (mW)       (mW)       (mW)
===================== ========== ========== ========== ========== ============ ==================
``wpe``, 625 ps       82.30      14.4       1.64       66.26      10.76        1.88
``wpe``, 680 ps       77.08      14.4       1.64       61.04      10.93        2.04
``wpe_g3``, 680 ps    110.07     21.6       2.43       86.04      10.74        2.11
``wpe_w128``, 680 ps  68.36      14.4       0.85       53.11      9.69         2.04
===================== ========== ========== ========== ========== ============ ==================

The power figures are those of ``runs/signoff.csv`` (run records r24 and r32), and the energies those of
the same runs (516.3, 524.7, 515.7 and 465.3 nJ over the whole run). The SRAMs' own share of the dynamic
power comes from the kit's typical view, which charges 1.345 pJ at each clock edge, and is an estimate.

11.3 Input margins against the budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers, which sign-off measures with a
BUFx2 driving the clock pin. A top that knows only the model times the ports from the clock pin through
the model's clock tree paths, and takes the neighbours' clock at the middle of the shortest and longest
of those paths, at an ideal edge. The two references differ by the driver's delay on the clock pin and
by the gap between the mean of the registers' arrivals and the middle of the tree's extremes, so every
input gains that difference in setup and loses it in hold, and every output the reverse. The table below
gives the difference, the model's margin less the block's, measured by ``make check_models`` in the
specification's context (section 10.6 of the specification).

===================== ======= ======================== ======================== ========================
Interface             Clock   ``wpe`` (ps)             ``wpe_g3`` (ps)          ``wpe_w128`` (ps)
                              setup SS / hold FF       setup SS / hold FF       setup SS / hold FF
===================== ======= ======================== ======================== ========================
Pixel stream inputs   clk     +35.0 / -14.9            +22.6 / -11.2            +40.9 / -16.6
``px_ready``          clk     -35.7 / +14.7            -23.4 / +11.4            -41.7 / +16.4
``rec_ready``         clk     +35.0 / -15.1            +22.6 / -11.3            +40.7 / -16.4
``rec_valid``,        clk     -35.8 / +14.7            -23.3 / +11.3            -42.0 / +16.3
``rec_data``
AHB inputs            hclk    +13.9 / -6.3             +13.9 / -6.5             +19.0 / -8.3
AHB outputs           hclk    -14.4 / +6.4             -14.4 / +6.6             -19.5 / +8.4
Scan in 0 to 6        clk     +34.6 / -14.2            +21.7 / -10.8            +39.4 / -14.0
Scan out 0 to 6       clk     -35.7 / +14.7            -23.1 / +11.3            -41.3 / +16.3
Scan in 7             hclk    +13.2 / -5.8             +12.9 / -5.6             +16.3 / -5.0
Scan out 7            hclk    -14.2 / +6.3             -14.2 / +6.6             -19.0 / +8.5
===================== ======= ======================== ======================== ========================

The mean register arrival and the middle of the model's clock tree paths are listed below for
``clk`` and ``hclk`` at SS and FF.

=============== ======================================== ========================================
Block           ``clk`` mean / middle (ps), SS and FF    ``hclk`` mean / middle (ps), SS and FF
=============== ======================================== ========================================
``wpe``         255.8 / 222.2, 154.1 / 141.1             89.3 / 75.4, 53.9 / 47.6
``wpe_g3``      272.6 / 249.9, 165.3 / 154.2             91.9 / 77.9, 55.9 / 49.4
``wpe_w128``    257.7 / 217.4, 151.8 / 136.6             67.2 / 48.3, 38.4 / 30.2
=============== ======================================== ========================================

Timed that way, the model shows the ``clk`` inputs 22 to 42 ps more setup margin at SS, and 11 to 17
ps less hold margin at FF, than the block keeps against its budgets, and the outputs the reverse. The top
should place the neighbours' clock at the mean arrival given above, or judge the ports by the budgets,
which the block meets in every mode and corner.

11.4 Validation
~~~~~~~~~~~~~~~

``make TOP=<top> check_models`` times every port on the flat routed block (netlist with the hand-off
SPEF) and on the model, one instance in a top, in the context of the specification, section 10.6, at SS,
TT and FF in ``func`` and ``shift``. It reports the worst setup and hold slack of each port and their
difference in ``build/<top>/check_models/``. Every port of the three blocks lies within the tolerance,
max(2 ps, 1% of the path delay), except the ports listed below, each with its cause (run record r37).
The worst difference by interface is 2.8 ps on ``wpe``, 2.2 ps on ``wpe_g3`` and 3.5 ps on
``wpe_w128``.

- ``rst_n`` has no budget, and its bound ignores clock latency, which the model's setup arc holds
  inside it. The model reads 28 to 79 ps more slack than the block.
- Ports whose difference comes from the driver's load. The model holds a pin's routed net as one pin
  capacitance, so the top's BUFx2 sees another load than on the routed net. The scan inputs of
  ``wpe_w128`` (10 to 15 fF) and ``scan_in[4]`` of ``wpe_g3`` (6.5 fF) differ by up to 3.5 ps at
  every corner, and the ``clk`` pin of ``wpe`` moves its 445 ``clk`` ports by about 2 ps at FF, where
  the tolerance is 2 ps. Timed again with ideal drivers on both sides, each of these ports lies within
  0.6 ps of the block.
