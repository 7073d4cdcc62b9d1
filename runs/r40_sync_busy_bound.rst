========================================================
r40 SYNC_BUSY bound and the threshold handshake mutant
========================================================

Mutant 110 of ``wpe_w128`` (r30, section 2) survived the twelve runs. It holds
the synchronised acknowledge at 0 in the threshold handshake's start
condition (``rtl/wpe_ahb_regs.v:159``, ``transfer_start``), so a transfer
can start while the acknowledge of the previous one is still high. The
request then falls one ``hclk`` edge after it rises, the compute side still
captures the held values, and every record is correct. Only STATUS.SYNC_BUSY
shows the fault, since it falls earlier. The interface said when SYNC_BUSY
is 1 but gave no edge before which it may not fall, so no check could judge
it.

The interface now states, in section 6.3, that SYNC_BUSY falls only with the
handshake back at rest, and gives the bound in ``hclk`` edges, derived from
the RTL. ``tb/wpe_checks.sv`` gains a port check of the AHB side in the bench
top, which holds every STATUS read to that bound. The RTL is unchanged.

1 Bound
=======

A threshold write ends at edge e, the end of its data phase, and a STATUS
read returns the state after the edge at which its data phase begins. The
register file starts a transfer at the first edge after the values are
marked at which ``request`` and ``acknowledge_seen`` are low, so at e + 1 at
the earliest. The request passes two ``clk`` flops and loads
``acknowledge`` at a ``clk`` edge after the one that raised it, and the
acknowledge passes two ``hclk`` flops, so the request falls at the third
edge after it rose at the earliest. The fall takes the same path, and
``acknowledge_seen`` is low again five edges after the start at the
earliest, for any ``clk`` period. SYNC_BUSY (``dirty | request |
acknowledge_seen``) therefore reads 1 up to e + 5. After a read of 0 the
handshake is at rest, the next write starts its transfer at exactly e1 + 1,
and a write ending at e1 + 1 or later is not carried by it, so SYNC_BUSY
reads 1 up to e1 + 11.

Both bounds are reached by the design. A scratch copy of ``wpe``'s bench
(not committed, ``probe_bench.diff`` in the log folder) added to the
registers run, after each wait for SYNC_BUSY low, one, two or three writes,
or two writes with 0 to 5 idle cycles between them, each followed by 24
STATUS reads back to back. The table below gives the first read of 0,
counted from the end of the first write.

=========================== ================ ================ ================
Writes after a read of 0    Design, 680 ps   Design, 625 ps   Mutant, both
=========================== ================ ================ ================
One                         e + 6            e + 6            e + 6
Two, back to back           e + 12           e + 12           e + 6
Three, back to back         e + 13           e + 12           e + 7 (680 ps),
                                                              e + 6 (625 ps)
Two, 1 idle cycle between   e + 13           e + 12           e + 6
Two, 4 idle cycles between  e + 12           e + 12           e + 11
Two, 5 idle cycles between  e + 12           e + 12           e + 12
=========================== ================ ================ ================

With the second write five idle cycles later, it ends at e + 6, after the
first transfer is back at rest, and the mutant behaves as the design does.

2 Check
=======

``wpe_sync_checks`` counts ``hclk`` rises and decodes the AHB address phases
as the slave does (``hsel``, ``htrans[1]``, ``hready``, ``hresetn``, word
address 1 or 2 for a threshold write, 3 for STATUS). At mid data phase of
each STATUS read it takes ``hrdata[1]``, and a 0 is an error if it comes up
to five edges after the last threshold write ended, or, when the last read
of 0 was made with both resets high and neither has fallen since, up to
eleven edges after the first of two or more writes made after that read.
``wpe_bench`` instantiates it beside the port check of r30, on the nets of
the locked bench, which is unchanged.

The check passed in every run of every configuration:

.. code-block:: text

   signoff run signoff/wpe_1g6.toml  --only bench -j 4 --out build/signoff/bench-wpe_1g6
   PASS  bench        16 of 16 items passed, 37 s
   signoff run signoff/wpe.toml      --only bench -j 4 --out build/signoff/bench-wpe
   PASS  bench        16 of 16 items passed, 35 s
   signoff run signoff/wpe_g3.toml   --only bench -j 4 --out build/signoff/bench-wpe_g3
   PASS  bench        16 of 16 items passed, 42 s
   signoff run signoff/wpe_w128.toml --only bench -j 4 --out build/signoff/bench-wpe_w128
   PASS  bench        16 of 16 items passed, 43 s

The netlist simulation passed as well under the four configurations
(``signoff run signoff/<config>.toml --only gatesim -j 4 --out
build/signoff/gatesim-<config>``, on copies of each block's synthesized
netlist and routed DEF, 33b00fa3, cc083e2b and 25463fb8), every run on
both netlists from three random starts and from all ones:

.. code-block:: text

   wpe_1g6   PASS  gatesim      24 of 24 items passed, 415 s
   wpe       PASS  gatesim      24 of 24 items passed, 443 s
   wpe_g3    PASS  gatesim      24 of 24 items passed, 538 s
   wpe_w128  PASS  gatesim      24 of 24 items passed, 424 s

In the twelve runs the first rule is what fails. The second never has two
writes after a read of 0 followed by a STATUS read within eleven edges, so
in these runs it only passes. It was seen to fail in the scratch probe of
section 1 on the mutant, with the two writes four idle cycles apart, where
the first rule holds:

.. code-block:: text

   sync check at 695.290 ns, hclk edge 348: SYNC_BUSY reads 0 11 hclk edges after the
   first of two threshold writes made at rest

3 The mutant at the three blocks
================================

The three blocks share ``wpe_ahb_regs``, but the sign-off draws the site
only at ``wpe_w128`` (number 110, control draw); at ``wpe`` and ``wpe_g3``
no mutant of ``rtl/wpe_ahb_regs.v:159`` is drawn. The same change was made
by hand in a copy of the RTL (``!acknowledge_seen`` replaced by ``!1'b0`` in
``transfer_start``, the sign-off's "u_acknowledge_sync.stage2 stuck at 0 in
'!acknowledge_seen'") and the twelve runs were built and run as the bench
check does (Verilator 5.046 with ``--timing``, the sign-off's clock-gate
model, and each block's bench copy and SRAM model).

=============== ============ ============== =====================================
Block           Period       Design         Mutant
=============== ============ ============== =====================================
``wpe``         680 ps       12 of 12 pass  10 of 12 fail
``wpe``         625 ps       12 of 12 pass  10 of 12 fail
``wpe_g3``      680 ps       12 of 12 pass  10 of 12 fail
``wpe_w128``    680 ps       12 of 12 pass  10 of 12 fail
=============== ============ ============== =====================================

Every failing run stops at the same read, as the sign-off's own run of
mutant 110 at ``wpe_w128`` did (``mutants/runs/110.log``):

.. code-block:: text

   test corner, seed 1
   case corner: 1536 beats, 16 records, segment B from beat 1536 and record 16
   %Error: wpe_checks.sv:141: Assertion failed in wpe_bench.u_sync_checks: sync check at
   37.290 ns, hclk edge 19: SYNC_BUSY reads 0 3 hclk edges after a threshold write ended

The start-up of every run writes T_FADE and T_FLASH back to back while the
defaults are sent after the resets. In the design the defaults' transfer
starts at edge 15, as T_FADE's write ends, so both values need a second
transfer, which starts at 21 and is at rest after 26. The mutant starts the
defaults' transfer at 14, while the acknowledge that the compute reset held
high is still seen high. The writes' transfer then starts at 18, while the
first transfer's acknowledge is still high, and its request falls at 19.
``acknowledge_seen`` dips for one edge there, and SYNC_BUSY reads 0 three
edges after the T_FLASH write. The thresholds and registers runs start
without writes and wait for SYNC_BUSY low, so this early fall does not
arise in them, and none of their later STATUS reads breaks the bound on the
mutant.

4 Mutant check
==============

The mutant check was run on each block with the new check
(``signoff run signoff/<config>.toml --only design,mutants -j 4 --out
build/signoff/mutants-<config>``). The design check passed 14 of 14 at
each, ``bench/inside`` included. The table below gives the scores and
survivors beside those of r30 and r32, from ``mutants/mutants.csv`` of each
run.

=============== ======================= ======================= =============================
Block           Before (r30, r32)       With the check          Survivors, all; control
=============== ======================= ======================= =============================
``wpe``         28/30, 19/20            28/30, 19/20            2, 20; 94
``wpe_g3``      27/30, 19/20            27/30, 19/20            2, 20, 21; 101
``wpe_w128``    26/30, 18/20            26/30, 19/20            1, 19, 20, 30; 100
Bar             26/30, 14/20            26/30, 14/20
=============== ======================= ======================= =============================

Mutant 110 of ``wpe_w128`` is caught in ``test=corner``. Every other
survivor is the one of r30, with the same change and number. At ``wpe`` and
``wpe_g3`` every verdict equals that of the function runs in main's build
folder before the check (``fn-wpe`` and ``fn-wpe_g3``), whose RTL, bench
copies and design files hash equal to these. The control draw of ``wpe_w128`` rises from 90.0% to 95.0%, and its whole draw
stays at 86.7%. The runs took 366 s (``wpe_w128``), 253 s (``wpe``) and
397 s (``wpe_g3``). Some lines of ``wpe_w128``'s run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  mutants      2 of 2 items passed, 364 s
   110,control,caught,test=corner,"rtl/wpe_ahb_regs.v:159: u_core.u_ahb_regs.u_acknowledge_sync.stage2
   stuck at 0 in '!acknowledge_seen', in the logic of u_core.u_ahb_regs.transfer_start"
   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

5 Not done
==========

Coverage was not rerun, since the check adds no stimulus. The mutant check
was not run under ``wpe_1g6``, whose RTL and bench are ``wpe``'s, and the
hand run of section 3 covers that grade's period.

The second rule is not driven to failure by any of the twelve runs, which
hold no STATUS read soon after two writes made at rest. It fails only in
the scratch probe, and the locked bench would need such a poll for a run to
use it. The upper end of a transfer (e + 8 at 680 ps) is derived, not
measured, because the bench's fixed clock phase gave e + 6 at both periods.
