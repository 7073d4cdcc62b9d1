=============================================
r39 Release 4.1: GDS and SDC of the hand-off
=============================================

Release 4.1 commits the hand-off views and names the built ones by their
SHA-256, so the GDS must rebuild byte for byte (the design review, H1), and
the GDS and the SDC files are checked against the sign-off that judged the
layout. The layouts are those of release 4.0, routed DEFs 33b00fa3
(``wpe``), cc083e2b (``wpe_g3``) and 25463fb8 (``wpe_w128``), SHA-256, and
they were not rebuilt. The sign-off runs of release 4.0
(``build/signoff/<config>`` of that release, run records r24 and r32)
stood in for the runs of 4.1, which had not been made: they read the same
DEFs, the same constraints (``constraints/wpe.sdc``, 5d5b3402) and an
extraction equal to the hand-off SPEF files but for the date line. Logs
are in ``/var/cache/wpe-work/h41/gsdc``.

1 GDS without time stamps
=========================

The stream step kept the writer's default options, which put the time of
the write into the library header and into the header of every cell, so no
two builds of one DEF gave the same file. ``flow/stream_gds.py`` now writes
with ``gds2_write_timestamps`` off, which leaves those dates zero. Each
block's DEF was streamed twice by hand, some 16 s apart, and a third time by
``make TOP=<top> gds``. The three writes of each block gave one hash.

============ ================ ================ ================ ===============
Block        GDS of 4.0       4.1, write 1     4.1, write 2     ``make gds``
============ ================ ================ ================ ===============
``wpe``      2ccc47c8         51167e49         51167e49         51167e49
``wpe_g3``   f58e376a         412409ca         412409ca         412409ca
``wpe_w128`` ec9e9042         fbd190aa         fbd190aa         fbd190aa
============ ================ ================ ================ ===============

The new files were compared with the old ones record by record (a short
Python reader of GDS records, ``gds_records.py`` in the logs). Every record
but the date records is equal, so the layout content is unchanged:

.. code-block:: text

   wpe vs main's GDS:      records: 10345707 and 10345707
                           differing records by type: {'BGNLIB': 1, 'BGNSTR': 296}
   wpe_g3 vs main's GDS:   records: 14210781 and 14210781
                           differing records by type: {'BGNLIB': 1, 'BGNSTR': 294}
   wpe_w128 vs main's GDS: records: 10711692 and 10711692
                           differing records by type: {'BGNLIB': 1, 'BGNSTR': 258}

The DEFs kept their hashes (33b00fa3, cc083e2b, 25463fb8) after the
writes. The release's sign-off must judge the new GDS files, whose hashes
no sign-off run has read yet (section 2).

2 GDS check
===========

``scripts/check_gds.py`` (``make check_gds``, KLayout in batch mode) takes
the hand-off GDS and LEF. It holds the GDS's SHA-256 to the input
``build/<top>/final.gds`` of each sign-off run of the block, its single top
cell to the block's name, its bounding box to the LEF's ``SIZE`` moved by
the ``ORIGIN`` and ``FOREIGN`` points, and its cells to having layout,
except the SRAM macro. Every text in the top cell must stand on a label
layer of the kit's LEF/DEF layer map, inside a shape of the LEF pin of its
name on the same layer, and every LEF pin must have such a label on each
of its layers. The LEF reader stops on any statement it does not know.

The GDS files that release 4.0 signed off passed with the 4.1 LEF files:

.. code-block:: text

   check_gds: signoff/wpe_1g6  PASS  wpe.gds 6687dbf4, the run read 6687dbf4
   check_gds: signoff/wpe      PASS  wpe.gds 6687dbf4, the run read 6687dbf4
   check_gds: top_cell         PASS  top cells: wpe
   check_gds: bounding_box     PASS  GDS (0,0;244.296,113.4) um, LEF (0,0;244.296,113.4) um
   check_gds: cells            PASS  296 cells under wpe, all with layout but fakeram_256x64
   check_gds: labels_on_pins   PASS  579 labels, 0 off their pin's shapes
   check_gds: pins_labelled    PASS  575 signal and 2 supply pins, 0 without a label on a shape
   check_gds: PASS

The same check on the 4.1 GDS files (``make TOP=<top> check_gds`` with
``SIGNOFF_DIR`` at the 4.0 runs) passed every item but the hash items,
since no sign-off run has read these files yet (``wpe`` shown, the others
alike):

.. code-block:: text

   check_gds: signoff/wpe_1g6  FAIL  wpe.gds 51167e49, the run read 6687dbf4
   check_gds: signoff/wpe      FAIL  wpe.gds 51167e49, the run read 6687dbf4
   check_gds: top_cell         PASS  top cells: wpe
   check_gds: bounding_box     PASS  GDS (0,0;244.296,113.4) um, LEF (0,0;244.296,113.4) um
   check_gds: cells            PASS  296 cells under wpe, all with layout but fakeram_256x64
   check_gds: labels_on_pins   PASS  579 labels, 0 off their pin's shapes
   check_gds: pins_labelled    PASS  575 signal and 2 supply pins, 0 without a label on a shape
   check_gds: FAIL (2)

The table below gives the results of each block.

============ ============================ =================== ========================
Block        GDS of 4.0, runs of 4.0      GDS of 4.1          Box, um
============ ============================ =================== ========================
``wpe``      PASS (6687dbf4, two runs)    hash items fail     244.296 x 113.4
``wpe_g3``   PASS (e06f4e3e)              hash item fails     291.816 x 135
``wpe_w128`` PASS (7761b223)              hash item fails     244.296 x 113.4
============ ============================ =================== ========================

The SRAM macro is referenced by the GDS without a definition, not defined
as an empty cell: the stream step empties the LEF abstracts it reads, and
the writer leaves out a cell that nothing defines. The check takes either
form for the macro and no other cell.

The label check was seen to fail on the signed-off ``wpe.gds`` with the
label ``px_data[0]`` moved 2 um south (``move_label.py`` in the logs):

.. code-block:: text

   moved 50/2 ('px_data[0]',r0 9648,452736) -> ('px_data[0]',r0 9648,444736)
   check_gds: labels_on_pins   FAIL  579 labels, 1 off their pin's shapes: px_data[0] on M5 at (2.412, 111.184)
   check_gds: pins_labelled    FAIL  575 signal and 2 supply pins, 1 without a label on a shape: px_data[0] on M5
   check_gds: FAIL (4)

(the two other failures are the hash items, since the file changed). The
LEF's origin was tried on a copy of ``wpe.lef`` with ``ORIGIN 1 2`` and
every shape moved by (-1, -2) um: it passed with ``FOREIGN wpe -1 -2``,
which places the GDS cell where it was, and failed with ``FOREIGN wpe 0
0`` (box (-1,-2;243.296,111.4) um, 579 labels off their shapes).

3 SDC check
===========

``scripts/check_sdc.tcl`` (``make check_sdc``) times the routed block from
its DEF and the hand-off SPEF of one corner, in two openroad sessions side
by side: one reads the hand-off SDC, the other the sign-off's own
constraints with the ``[[mode]]`` variables of the configuration, as the
sign-off reads them (the tree built, clocks propagated). Both read the
Liberty files that the sign-off read, which are the kit's except its own
copies of the SEQ libraries. The figures compared are listed in the
integration notes, section 8. A view and corner takes about 1.5 minutes
with the two sessions at one thread each.

3.1 The reference
-----------------

At every corner and mode the reference reproduced the worst setup and hold
slack at register and port endpoints of the sign-off runs' reports, to the
hundredth of a picosecond shown (the report gives five digits in ns).

=============== ======== ================== ================== ==================
Configuration   Mode     SS setup / hold    TT setup / hold    FF setup / hold
=============== ======== ================== ================== ==================
``wpe_1g6``     func     +11.44 / +26.84    +113.03 / +16.46   +166.92 / +8.52
``wpe_1g6``     shift    +440.71 / +26.84   +500.71 / +16.46   +533.15 / +8.52
``wpe``         func     +66.44 / +26.84    +168.03 / +16.46   +221.92 / +8.52
``wpe``         shift    +495.71 / +26.84   +555.71 / +16.46   +588.15 / +8.52
``wpe_g3``      func     +13.73 / +25.89    +156.59 / +15.61   +215.25 / +8.40
``wpe_g3``      shift    +491.92 / +25.89   +552.72 / +15.61   +587.48 / +8.40
``wpe_w128``    func     +11.43 / +22.56    +178.13 / +14.07   +231.22 / +8.43
``wpe_w128``    shift    +498.08 / +22.56   +557.81 / +14.07   +590.53 / +8.43
=============== ======== ================== ================== ==================

The figures are in ps, at register endpoints. Every one of them, and the
worst setup and hold at the output ports, equals the sign-off's report
within 0.04 ps, the rounding of the report's five digits.

3.2 One file for all corners
----------------------------

Release 4.0's ``wpe_func.sdc`` did not load in a session at TT or FF:

.. code-block:: text

   [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

The SDC session holds the three corners, and the writer names the SS
library in every ``set_driving_cell``. ``flow/handoff.tcl`` now drops the
library from those lines, so the cell is found by name at each corner.

With that, the files written for all three corners differed from the
reference by 0.21 ps at SS, 0.73 ps at TT and 0.41 ps at FF in ``wpe``'s
port groups (all four files alike), with every endpoint count, the
register-to-register paths and the exceptions equal. TT misses the 0.5 ps
of the job. The cause is the register that each port budget counts from.
The sign-off takes the register nearest the mean clock arrival in each
corner's session, and the hand-off file can name only one. The three
sessions of the sign-off took three different registers
(``group[1]....u_current_hist.bin[1].count[10]`` at SS,
``group[1]....row_bank[3].word[62]`` at TT,
``group[0]....candidate[0].u_row.magnitude[1].partial[13]`` at FF), the
layout tool's session ``u_stream_port.head_bank[3].word[24]``. Each lies
within 0.04 ps of the mean at the corner that took it, yet they share different
lengths of clock tree with the port registers, so the pessimism that the
timer removes differs. The table below gives the worst pixel-stream slack
at SS with each register as the reference pin of ``wpe_func.sdc``.

======================================= ============ ============ ============ ============
Reference pin                           Pixel setup  Pixel hold   Record setup Record hold
======================================= ============ ============ ============ ============
``head_bank[3].word[24]`` (layout tool) +66.57 ps    +59.51 ps    +170.10 ps   +90.01 ps
``bin[1].count[10]`` (sign-off, SS)     +66.44 ps    +59.30 ps    +170.23 ps   +90.22 ps
``row_bank[3].word[62]`` (sign-off, TT) +65.62 ps    +58.33 ps    +171.05 ps   +91.18 ps
``partial[13]`` (sign-off, FF)          +69.13 ps    +57.74 ps    +167.54 ps   +91.78 ps
======================================= ============ ============ ============ ============

No one register reproduces the three picks within 0.5 ps (at TT the same
four spread over 1.9 ps in setup and 1.6 ps in hold). A file a corner,
written in a session of that corner alone as the sign-off reads its
constraints, takes the sign-off's own register. The layout tool's session
of one corner took yet another register (``u_fit.u_merge.merged_ref[73]``
at SS, ``luma_sums[33]`` at TT), because its procedure for the mean arrival
counts the sinks otherwise, so ``make handoff_corner_sdc`` writes these
files in openroad, which cannot read the layout tool's database and reads
the DEF. Its date line gives way to a writer's stamp, which the view's
header then replaces.

The first files by corner matched the reference exactly in ``func`` and
missed it in ``shift`` by up to 5.05 ps (pixel-stream setup at SS, 2.93 ps
at TT, 1.42 ps at FF). The sign-off reads its own copies of the kit's SEQ
libraries, in which the clock gates' arcs carry no ``when`` condition. On
the kit's files the timer passes no clock edge through a gate whose enable
or test enable is held at 1, as ``scan_en`` is in ``shift``, so the
registers behind the gates dropped out of the mean arrival and another
register was taken. The writer now reads the extraction run's copies
(``HANDOFF_LIBERTY``, through ``::liberty_copies`` in
``scripts/views.tcl``), as the check does.

3.3 One file a corner
---------------------

``make TOP=<top> check_sdc``, with ``VIEWS_DIR`` at the hand-off folder
and ``SIGNOFF_DIR`` at the 4.0 runs, timed the files by corner of the four
``wpe`` views and the two views of each derivative at SS, TT and FF (48
sessions, one thread each, in two streams) and passed for all three
blocks: ``wpe`` in 19.6 minutes, ``wpe_g3`` in 13.5 and ``wpe_w128`` in 9.5.
In every view and corner each of the 17 figures (ten interface groups,
register to register and six exceptions) was the reference's exactly,
in worst setup, worst hold and endpoint count, and ``check_setup``
reported the same findings. Some
lines of ``wpe`` at 625 ps, TT:

.. code-block:: text

   check_sdc: 1g6_func TT reference        PASS  setup 113.03 (report 113.03), output_setup 155.92 (report 155.92), hold 16.46 (report 16.46), output_hold 58.02 (report 58.02)
   check_sdc: 1g6_func TT pixel stream in  PASS  setup   113.03   113.03 ps   273   273 ends   hold    35.47    35.47 ps   273   273 ends
   check_sdc: 1g6_func TT internal         PASS  setup   166.96   166.96 ps 23288 23288 ends   hold    16.54    16.54 ps 23252 23252 ends
   check_sdc: 1g6_func TT set_max_delay -from clk -to hclk PASS  setup   522.67   522.67 ps    34    34 ends   hold     none     none ps     0     0 ends
   check_sdc: PASS

The check later also fails a group that the reference finds no path in
and an exception that matches none. ``make TOP=wpe_w128 check_sdc`` passed
again with that rule, in 8.9 minutes at two threads a session.

Two of the files, ``wpe_func_SS.sdc`` and ``wpe_shift_TT.sdc``, were
written again by hand half an hour after ``make`` and equalled the built
ones byte for byte (8af543ca, 04e1329c).

The table below compares the files of ``wpe`` by their worst difference from
the reference over the 17 figures.

========================================== ========== ========== ==========
``wpe`` SDC files                          SS         TT         FF
========================================== ========== ========== ==========
One a view, layout tool                    0.21 ps    0.73 ps    0.41 ps
One a corner, kit Liberty, ``func``        0.00 ps    0.00 ps    0.00 ps
One a corner, kit Liberty, ``shift``       5.05 ps    2.93 ps    1.42 ps
One a corner, sign-off Liberty             0.00 ps    0.00 ps    0.00 ps
========================================== ========== ========== ==========

The first row comes from 11 of its 12 sessions. The twelfth (``1g6_shift``
at FF) stopped when the script was changed under it, and the four files
of that row differ only in their period and bounds.

3.4 Failing inputs
------------------

The check was seen to fail on ``wpe_1g6_func_SS.sdc`` with one budget
changed, ``rec_ready``'s maximum input delay from 270 to 280 ps
(``make``-built file, one line edited):

.. code-block:: text

   check_sdc: 1g6_func SS reference        PASS  setup 11.44 (report 11.44), output_setup 90.67 (report 90.67), hold 26.84 (report 26.84), output_hold 90.22 (report 90.22)
   check_sdc: 1g6_func SS pixel stream in  PASS  setup    11.44    11.44 ps   273   273 ends   hold     59.3     59.3 ps   273   273 ends
   check_sdc: 1g6_func SS rec_ready        FAIL  setup    50.89    60.89 ps    10    10 ends   hold    81.94    81.94 ps    10    10 ends
   check_sdc: 1g6_func SS internal         PASS  setup    11.96    11.96 ps 23288 23288 ends   hold    26.84    26.84 ps 23252 23252 ends
   check_sdc: FAIL (1)

``clk``'s worst setup (+11.44 ps, the pixel inputs) and worst hold
(+26.84 ps, internal) are unchanged, so a comparison per clock would have
passed it (the design review, H4). With the reference pin taken out of
the 274 pixel-stream ports (the inputs and ``px_ready``), the case of H4,
the pixel inputs read +288.63 ps of setup against +11.44 ps and -175.09 ps
of hold against +59.30 ps:

.. code-block:: text

   check_sdc: 1g6_func SS pixel stream in  FAIL  setup   288.63    11.44 ps   273   273 ends   hold  -175.09     59.3 ps   273   273 ends
   check_sdc: 1g6_func SS px_ready         FAIL  setup  -186.52    90.67 ps     1     1 ends   hold    409.3   174.91 ps     1     1 ends
   check_sdc: FAIL (2)

3.5 The constraint check
------------------------

``check_setup -verbose`` is not empty on the sign-off's own constraints,
which the sign-off passed: the clock pins of the 84 spare flops are tied,
``u_reset_sync.stage1`` and ``u_ahb_regs.u_compute_reset_sync.stage1``
have no constrained path to their data pins, and ``rst_n`` has its
``set_max_delay`` in place of an input delay. The check therefore requires
the same findings, object by object, on the hand-off SDC, and they were
equal in every session.

4 Open and unchecked
====================

- No sign-off run has read the new GDS files. ``make check_gds`` on them
  fails the two hash items (or one) until the release's sign-off runs
  judge them, and passes the others.
- The view set of section 3.3 (one SDC a mode and corner) is not yet the
  committed set, which names one file a mode. Those files miss 0.5 ps at
  TT (section 3.2).
- The check compares neither the minimum pulse width nor the minimum
  period, and it checks no SDC in a session of several corners.
- The files for all corners and the timing models are still written on
  the kit's own Liberty files. In ``shift`` the timer there clocks no
  register behind a clock gate (section 3.3).
- The figures of this record rest on the sign-off runs of release 4.0,
  whose inputs equal those of 4.1 but for the GDS's dates. The release's
  own runs must repeat both checks.
