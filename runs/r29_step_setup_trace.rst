==========================================================
r29 Step copies to the clock gates at 625 ps: release 3.0
==========================================================

At release 3.0 the stall-enable set from the step copies to the clock gates
fell from +186.7 to +125.1 ps at SS at 625 ps (sign-off extraction, r24),
while ``wpe``'s worst setup went from +16.0 to +11.4 ps. Both layouts were
rebuilt at four threads: release 2.0 from tag v2.0 (synthesis b7c59aca,
routed DEF 6f2414c9) and release 3.0 from commit 166c21f (synthesis
b3f979d3, routed DEF 33b00fa3), SHA-256, each byte-identical to its
release. Both were timed in openroad at SS in func mode with the route
stage's own extraction (``final.spef``), one corner a session, with
``scripts/critical_paths.tcl`` of 166c21f and with scratch scripts that list
every copy and flow stage. Those scripts are not part of the repository.

1 Result
========

The table below gives the sets on the route stage's extraction beside the
sign-off figures of r24.

=============================================== ============ ============ ==============
Set                                             2.0          3.0          r24, 2.0 / 3.0
=============================================== ============ ============ ==============
Step copies to clock gates                      +179.0 ps    +116.2 ps    +186.7 / +125.1
Step copies to their own terms                  +160.3 ps    +201.2 ps    +172.0 / +206.8
=============================================== ============ ============ ==============

The loss is 62.8 ps here against 61.6 ps at sign-off. The worst endpoint
moved from the SRAM clock gate of ``group[1]`` slot 5 to that of
``group[0]`` slot 1, and both are driven by a lane group's buffer copy
(``u_buffer_step``), not by the stream port's copy.

2 Where the loss is
===================

The foreseen pop reads ``pending_next``, ``need_next``, ``slot_free_next``,
``rec_ready`` and the port copy's ``step``. The first four reach the step
copies only at their D pins, which belong to the own-terms set, and that
set gained 40.9 ps. In the synthesized netlists the nets into the copies'
D pins keep their loads (9, 9 and 8 pins in both), because the new terms
take the inverted ``pending_next`` before its driver and the port's own
signals. Only ``rec_ready`` gains one pin (9 to 10), and the port copy's
``step`` goes from 2 to 5 loads, with 8 instead of 6 on ``head_load``.

The worst path of 3.0 lies wholly inside ``group[0]``'s buffer copy and its
SRAM gates. No foreseen-pop cell is in its cone. Synthesis mapped the
enable of both buffer copies (``step || core_rst``, 14 loads) as an OA22x2
followed by an OR2x2, where release 2.0 and the other six copies of 3.0 use
one OA33x2 with ``core_rst`` on both inputs. ``wpe_step`` and
``wpe_lane_group`` did not change, so the mapping moved with the rest of
the netlist.

.. code-block:: text

   3.0  _070168_/Y (OA22x2_ASAP7_75t_R)      1   0.53   33.71   394.03
        _080313_/Y (OR2x2_ASAP7_75t_L)       8  17.39   62.97   457.02
        load_slew5528/Y (BUFx2_ASAP7_75t_L)  7  17.49   76.97   539.58
        _088047_/Y (AND2x2_ASAP7_75t_R)      1   7.02   73.00   626.28   116.21 slack
   2.0  _079304_/Y (OA33x2_ASAP7_75t_SL)     7  16.16   59.00   399.23
        load_slew5277/Y (BUFx4_ASAP7_75t_SL) 8  28.37   57.97   458.30
        _088303_/Y (AND2x2_ASAP7_75t_R)      1   0.77   50.51   540.87   199.78 slack

The table below splits the 83.6 ps that the endpoint of ``group[0]`` slot 1
lost, stage by stage (positive is a loss).

================================================== ==========
Stage                                              3.0 - 2.0
================================================== ==========
Launch clock at the copy's flop                    +12.4 ps
Flop and inverter, with wire                       +7.7 ps
Enable gate: OA22x2 and OR2x2 against OA33x2       +37.7 ps
Enable buffer: BUFx2 LVT against BUFx4 SLVT        +23.5 ps
AND gate and its 33.8 um wire to the gate's enable +7.3 ps
Setup of the gate: ICGx8DC LVT against ICGx6p67DC  +13.9 ps
Capture clock and reconvergence                    -19.0 ps
Total                                              +83.6 ps
================================================== ==========

By flow stage the set's worst fell by 7.8 ps in the synthesized netlist
(zero wire, ideal clocks), 29.0 ps after placement, 45.1 ps after the
clock tree and 62.8 ps after routing. The weak OR2x2 costs little without
wire and much once it drives 13 fF of wire. At placement the slot 1 AND
gate stood beside its clock gate at x = 54.7 um; the tree stage moved the
clock gate to its macro's channel at x = 22.5 um and left the AND gate,
which added the 33.8 um wire.

3 Placement draws
=================

Scratch copies of both releases were placed with ``global_placement
-random_seed`` set (seed 1 gives the released DEFs) and timed the same way.
The table below gives the worst slack to the clock gates of the two buffer
copies and of the port copy, and the set's worst.

==== ================= ========= ========= ================= ========= =========
Seed 2.0 buffer copies 2.0 port  2.0 set   3.0 buffer copies 3.0 port  3.0 set
==== ================= ========= ========= ================= ========= =========
1    188.3, 179.0      206.9     179.0     116.2, 162.2      185.6     116.2
2    136.2, 188.0      198.0     136.2     127.7, 191.4      144.3     127.7
3    187.6, 179.3      225.5     169.4     132.0, 119.3      184.2     119.3
4    192.7, 196.8      221.0     192.7     144.4, 165.6      162.4     144.4
==== ================= ========= ========= ================= ========= =========

A single draw moves the set by up to 57 ps on the same netlist. Over the
four draws the buffer copies average 181.0 ps at 2.0 and 144.9 ps at 3.0,
and the port copy 212.9 ps and 169.1 ps. Both losses hold in every draw.

4 Cause
=======

Two causes add up, and placement scatter is laid over both. The larger is
synthesis, which mapped the buffer copies' enable in two stages with a
weak OR2x2 on a 14-load net, about 36 ps on the mean of four draws. It is
not the load of the new logic. The second is the foreseen pop's load on
the port copy's ``step`` and ``head_load``, about 44 ps on the mean, which
sets the set's worst in none of the four draws but comes within 17 ps of
it in draw 2. The D-side nets that the first suspect named are not loaded
and do not time these paths.

5 Trial and decision
====================

A scratch trial gave the foreseen pop its own ``wpe_step`` copy in the
port (4 flops and about 13 cells, the port copy's ``step`` unloaded). With
the released placement seed the set went from +116.2 to +179.3 ps (worst
now ``u_record``'s copy), the port copy from +185.6 to +193.8 ps, and the
route stage's worst setup from +7.86 to +7.56 ps. Synthesis reported 4
more registers, 207 fewer cells, 11.6 um2 less area and a worst estimate
of -151.2 ps against -139.4 ps. Its netlist (2d49f4ec) mapped both buffer copies' enables as one OA33x2 again, so most
of the gain is that remapping, which any netlist change can undo. The
trial was not committed.

``wpe`` keeps its netlist. The set keeps +125.1 ps at sign-off and is
not the block's worst class, and a change would mean signing ``wpe`` off
again at both grades. The trial's copy sits under ``GROUPS > 1``, so it
would change ``wpe_g3``'s synthesis too. If the set's margin is wanted
back, the step enable should be protected in synthesis (a kept driver for
each copy's enable) rather than by more RTL, and it should be judged over
several placement draws.

6 Not checked
=============

- The sign-off's own SS extraction was not rerun. The figures of sections
  1 to 5 use the route stage's extraction.
- The class that sets ``wpe``'s worst setup (+11.4 ps) was not traced
  here. The step set is not it at either release.
- Why synthesis chose the two-stage enable was not traced inside the
  synthesis run.
- The trial ran on one placement draw, and ``wpe_g3`` was not built with it.
- A fifth placement draw of each release was stopped unfinished.
