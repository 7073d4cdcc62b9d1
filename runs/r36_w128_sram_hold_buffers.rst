==============================================
r36 wpe_w128 hold buffers at the SRAM pins
==============================================

Run record r32 counted 440 hold buffers at the SRAM pins of ``wpe_w128``
(routed DEF 25463fb8, SHA-256) against 340 at ``wpe`` (routed DEF 33b00fa3,
laid out at 625 ps), both from ``make repair_buffers``. This record traces
every one of them to the pins that it serves and gives each a cause. No
layout was changed or rebuilt. Both blocks were read from copies of their
released build folders, whose DEFs still hash to 33b00fa3 and 25463fb8, and
were timed with the sign-off's own FF extraction of each layout (``signoff
run signoff/<block>.toml --only parasitics``). ``make repair_buffers`` on
these copies gave 340 and 440 again.

The wide macro asks for the same hold as the narrow one. The two Liberty
views differ only in their names, the width of the data buses and the area
(``diff`` of the kit's ``fakeram_256x64.lib`` and ``fakeram_256x128.lib``),
and both require 50 ps of hold and of setup at every input pin, for either
edge and slew. The difference lies in the pins, the clock and the
placement. The 256x128 has 138 input pins (8 address, ``we_in``,
``ce_in``, 128 write data) against 74, so the six wide macros have 828
input pins against the twelve narrow ones' 888 (the kit's LEF views).

1 Method
========

``make sram_hold`` is new. ``scripts/sram_hold.tcl`` reads the routed DEF
with the kit's views in openroad (the routed ``final.odb`` was written with
a newer database schema, "incompatible database schema revision 0.139 >
0.129"), the constraints in ``func`` mode and the sign-off's FF SPEF, and
takes the worst hold path into every SRAM input pin. It splits the path
into the clock at the launching register, at the macro's clock gate and at
the macro, the reconvergence credit, the register's clock-to-output, the
delay of each hold buffer on the path and the rest (wire, inverters, slew
buffers). ``scripts/sram_hold.py`` then requires the hold buffers met on
these paths to be exactly those that ``make repair_buffers`` classes as
hold buffers at SRAM pins, and counts them by pin class, by macro and by
cause. Unless another command is named, the figures below come from these
two runs, made with the scripts of commit 74c7149, whose whole output is in
``runs/signoff/r36_sram_hold.txt``::

    make TOP=wpe_w128 -o build/wpe_w128/final.def OPENROAD="openroad -threads 1 -no_splash -exit" \
        HOLD_PARASITICS=SIGNOFF/wpe_w128-parasitics/parasitics sram_hold
    make TOP=wpe -o build/wpe/final.def OPENROAD="openroad -threads 1 -no_splash -exit" \
        HOLD_PARASITICS=SIGNOFF/wpe-parasitics/parasitics sram_hold

SIGNOFF is the folder of the extraction-only sign-off runs. The checkout's
sources are newer than the copied build folders by their checkout time
alone, so ``-o`` keeps make from running the flow again. Each run took about
a minute and a quarter at one thread, and two runs of each wrote
byte-identical tables of pins. The hold buffers found on the 828 and 888
paths were 440 and 340, equal to the report's lists. With one line of
``wpe_w128``'s list removed the script stops ("440 hold buffers on the SRAM
pins' paths, 439 in the report", exit 1), and without a SPEF the openroad
step stops with exit 2.

The route stage repairs hold on global-route estimates with a margin of 10
ps and 13 ps of hold uncertainty at the SRAM clock pins, 5 ps more than
the constraints' 8 ps, so it aims at 15 ps of slack as the sign-off counts
it. A buffer is therefore judged against 15 ps. The causes are given in
this order.

- Not needed on the extracted wires. The buffer can be taken out, its
  delay off every pin that it serves, and each of those pins keeps 15 ps.
- For the skew. It can be taken out once each pin is credited with its
  skew, the capture clock's arrival at the macro less the launch clock's
  arrival at the register after the reconvergence credit.
- Needed at zero skew. The rest.

Buffers that serve several pins are tried first. The removal keeps the
other cells' delays as they are, so it is an estimate of what a repair on
these wires would have needed, not a repair.

2 By pin class
==============

Each control pin (address, ``we_in``, ``ce_in``) has a register of its own
(``macro_addr``, ``macro_we``, ``macro_ce``), placed 8 to 37 um from the pin
on average. The write data comes from ``write_data`` in ``wpe``, one net to
all six macros of a group. In ``wpe_w128`` the low half comes from
``write_stage`` and the high half from ``write_data`` (the architecture,
section 13), so each group drives 128 nets of three macros' pins in place of
64 nets of six. The table below gives the buffers of each class from ``make
sram_hold``, with the mean skew, clock-to-output plus wire, and
register-to-pin distance over the class's pins.

======================= ===== ===== ===== ======= ===== ========= ========= =========
Block, class            Group Pins  Nets  Buffers A net Skew ps   cq+wire   Distance
                                                                  ps        um
======================= ===== ===== ===== ======= ===== ========= ========= =========
``wpe``, control        0     60    60    108     1.80  13.7-14.6 44.6-51.9 17.1-24.6
``wpe``, control        1     60    60    67      1.12  11.9-12.5 48.6-63.5 23.1-27.3
``wpe``, write data     0     384   64    138     2.16  16.2      93.0      77.8
``wpe``, write data     1     384   64    27      0.42  14.2      120.7     114.7
w128, control           0     30    30    37      1.23  2.5-3.4   43.1-55.5 12.5-36.6
w128, control           1     30    30    49      1.63  11.3-12.8 40.3-43.3 8.3-12.1
w128, ``write_data``    0     192   64    62      0.97  4.3       83.8      59.0
w128, ``write_data``    1     192   64    121     1.89  11.4      88.9      78.6
w128, ``write_stage``   0     192   64    41      0.64  2.5       84.6      63.0
w128, ``write_stage``   1     192   64    130     2.03  10.0      82.2      55.4
======================= ===== ===== ===== ======= ===== ========= ========= =========

The control rows give the range over the address, ``we_in`` and ``ce_in``
rows of the report.

In all, ``wpe``'s control pins take 175 buffers on 120 pins and its write
data 165 on 128 nets (1.29 a net). ``wpe_w128``'s control pins take 86 on
60 pins and its write data 354 on 256 nets (1.38 a net). Halving the macros
takes 89 buffers off the control pins, and the 128-bit word doubles the
write-data nets, which at ``wpe``'s rate would add 165. The rest of the
difference, 24, is the higher rate a net, which sections 3 and 4 trace.

3 Clock at the macros and at their registers
============================================

The registers that launch into the SRAMs are the lane group's registers on
the write gate's clock (``write_clk`` in the RTL), 248 in ``wpe`` and 316
in ``wpe_w128``, and each macro's clock passes the step clock gate inside
its wrapper. The tree builder takes that gate's clock input as a leaf like
the registers' clock pins (the gates' inputs arrive -3 to +12 ps from the
registers', late against early arrival), so the gate's own delay and its
wire to the macro (16.0 to 19.8 ps at FF) reach the macro's clock pin
unbalanced. The table below gives the hold checks' own
arrivals at FF per macro (``make sram_hold``: launch clock at the
registers, capture clock at the gate's clock pin and at the macro, both
with the constraints' 5% derates).

========================= =========== =========== =========== ===== ========= =========
Macros                    Registers   Gate        Macro       CRPR  Skew      Buffers
========================= =========== =========== =========== ===== ========= =========
``wpe`` group 0, six      140.3-140.6 148.2-152.5 166.6-170.2 -11.5 14.8-18.3 35.2-49.4
``wpe`` group 1, six      143.3-143.7 142.5-149.8 161.1-167.7 -7.6  9.8-16.3  8.8-23.3
w128 group 0, pair        143.7-143.8 140.8-141.3 159.6-161.1 -11.6 4.3-5.8   27.7-30.7
w128 group 0, single      143.7       140.5       157.9       -14.2 0.1       81.7
w128 group 1, single      139.9       147.5       163.5       -10.9 12.7      173.0
w128 group 1, pair        140.2       141.4-141.9 160.4-161.3 -10.9 9.3-10.2  60.5-66.5
========================= =========== =========== =========== ===== ========= =========

Arrivals, CRPR and skew are in ps, and each is the mean over a macro's pins
(a range where a row holds several macros). Buffers that serve several
macros count a share to each macro. ``make sram_clock`` on the same
extraction (at one thread) gives the insertion at the macros as 149.9 /
154.9 / 158.3 ps (min, mean, max) at FF for ``wpe`` and 147.3 / 149.7 /
152.7 ps for ``wpe_w128``, the latter equal to run record r32. The skew left
after the reconvergence credit averages 14.9 ps over ``wpe``'s pins (6.7 to
19.8 ps) and 7.1 ps over ``wpe_w128``'s (-1.8 to 17.0 ps), and it is largest
at group 1's single macro, whose gate takes its clock about 6 ps after its
pair's. Skew is thus a cause in both blocks, and smaller in ``wpe_w128``.

4 Wire length and the registers' places
=======================================

Plan B stands each group's macros at its end of the south edge, a mirrored
pair in the corner with one pin channel and a single macro beside it with
its pins towards the logic (x = 57.7 um for group 0's, 186.6 um for group
1's, from the DEF's placement). Every write-data net reaches all three
macros of its group, so the placer puts its register near the nearest pins,
those of the single macro. Group 0's ``write_stage`` registers stand at
(60.4, 66.8) um and group 1's at (214.9, 75.9) um on average, at the single
macros' pin edges and, for group 1, between the single macro and the pair.
The branches to the single macro are then short. The table below, from
``make sram_hold``, compares the macros of ``wpe_w128`` by the buffers that
serve them alone.

========================== ===== ==== ======= ========= ==========
Macros of ``wpe_w128``     Pins  Own  cq+wire Distance  Own, write
                                      ps      um        data
========================== ===== ==== ======= ========= ==========
Group 0, single macro      138   70   68.8    34.3      57
Group 1, single macro      138   144  71.1    56.8      117
Four macros of the pairs   552   77   87.6-88 65.1-70.7 31
Serving several macros           149                    149
========================== ===== ==== ======= ========= ==========

The two single macros take 214 buffers of their own. ``wpe``'s twelve
macros, all in mirrored pairs along the row, take 8 to 34 each (243 in all)
with 83.9 to 125.7 ps of clock-to-output and wire. Its group 1 reaches its
six macros over 64 to 142 um on average, with 120.7 ps of clock-to-output
and wire at the write-data pins, so its 64 data nets take only 27 buffers.
Run record r27 found plan B's last global-route overflow at the pin edge of
group 0's single macro (x = 54.7 to 56.4 um), the edge that these branches
serve.

5 Causes
========

The table below gives every buffer its cause, from ``make sram_hold`` at 15
ps (the table "buffers of one macro or of several" of each run). It adds up
to the two counts.

============================================================ ======= ============
Cause                                                        ``wpe`` ``wpe_w128``
============================================================ ======= ============
Control pins needed at zero skew (ten a macro)               125     70
Write data to the single macros, needed at zero skew         0       110
Other write data needed at zero skew                         10      16
For the skew of the macro clock after its gate               91      84
Not needed on the extracted wires                            114     160
Total                                                        340     440
============================================================ ======= ============

The 100 more of ``wpe_w128`` come from the single macros' short branches
(+110), from the buffers not needed on the extracted wires (+46) and from
the other write data (+6), less the halved control pins (-55) and the
smaller skew (-7). The buffers not needed on the extracted wires are the
repair's estimates, its margin and the step of one buffer's delay. Their
write-data part is 149 against 90, of which 104 against 55 serve two or
more macros of a net, in chains on 256 nets in place of 128. Judged at 10 ps the three causes count 167, 53 and 220 buffers for
``wpe_w128`` and 117, 86 and 137 for ``wpe``, and at 0 ps 125, 44 and 271
and 100, 37 and 203.

6 Worth fixing at the next layout
=================================

The clock of the six macros is worth fixing. It costs buffers at every SRAM
pin of both groups, it is set in the tree stage with no change of plan, and
the same run shows how much the macros can give. ``make sram_hold``
counts, at 15 ps on the extracted wires, the buffers that would stay if the
launching registers were clocked later than the macros by a given amount,
which for these paths is the same as clocking the macros earlier.

====================== ===== ===== ===== ===== =====
Macros earlier by (ps) 0     10    20    30    40
====================== ===== ===== ===== ===== =====
``wpe_w128``           280   196   131   66    21
``wpe``                226   175   117   98    67
====================== ===== ===== ===== ===== =====

Clocking the macros earlier is better than clocking the registers later.
The registers that launch into the SRAMs have 188 D pins fed from other
registers in ``wpe_w128``, with hold of +17.6 ps at worst and 71 of them
under 30 ps (``make sram_hold``), so a later clock there moves the repair
onto them. An earlier macro clock instead takes from the SRAM pins' setup
(+161.1 ps at SS, ``make sram_clock`` on the sign-off extraction), from the
high half's capture of design review W3 (hold +177.4 ps at FF) and from
the stall-enable set into the clock gates (+154.0 ps at SS in run record
r32). Each can spare 20 to 30 ps at FF, which is about 1.7 times as much
at SS, the ratio of the macros' insertion at SS and at FF (254.8 and 149.7
ps, ``make sram_clock``).

Each SRAM gate takes its clock from a leaf buffer of the tree, whose
output the clock reaches 0.5 to 2.7 ps before the gate's input. Along the
same capture paths the buffer one level above the leaf puts out the clock
11.8 to 15.8 ps before the gate's input, and the buffer two levels above
21.9 to 32.5 ps before it (``make sram_hold``, the lines "capture clock
of"). Taking the gate's clock from there would add a wire from that
buffer, which these figures do not count.

The text for the open list of ``wpe_w128``'s next layout follows.

    SRAM clock ahead of its launching registers. Each macro's clock pin
    lands one clock gate (16.0 to 19.8 ps at FF) after the gate's input,
    which the tree builder balances with the write-gate registers that
    launch into the macro, so the hold check at every SRAM pin carries -2 to
    17 ps of skew (7.1 ps on average). Take each of the six SRAM clock
    gates' clock from two tree levels above its leaf buffer (21.9 to 32.5 ps
    earlier at FF on the 4.1 tree, less the added wire), so that the macro
    clock arrives 20 to 30 ps earlier than now, and repair hold after that.
    On the 4.1 layout this would leave 131 to 66 of the 280 SRAM-pin hold
    buffers that the sign-off extraction needs at 15 ps (440 placed), from
    ``make sram_hold``. Judge it with ``make sram_hold``, ``make
    sram_clock`` (SRAM-pin setup at SS, read-register hold at FF) and the
    stall-enable set of ``make critical_paths``.

The two other causes stay as they are. The single macro facing the logic is
plan B's, chosen in run record r27 for its wire and congestion, and its
branches are cheap (29.0 um2 of cells for all 440 buffers, summed over the
masters that ``repair_buffers.rpt`` names with the kit's LEF sizes). The
repair's view of the wires is the flow's for all three blocks and would move
``wpe``'s and ``wpe_g3``'s layouts too.

7 Not run or open
=================

- The causes are judged on the sign-off's extraction. The route stage's
  own view at global route was not rebuilt, since that reruns the stage,
  so the row "not needed on the extracted wires" mixes its estimates, its
  margin and the step of one buffer's delay, which are not told apart.
- Taking a buffer out is modelled by its delay alone. The load that its
  driver would then see, and the wire that it splits, are not re-timed.
  Trying the single-pin buffers first, in place of those serving several,
  moved the counts by up to 10 in a trial outside the checkout.
- The fix of section 6 was not tried. Its figures come from crediting
  the pins, not from a tree built that way.
- Only FF was traced, where the sign-off judges hold. The stall-enable
  set was not re-timed for an earlier macro clock.
