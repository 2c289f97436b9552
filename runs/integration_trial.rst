..  ---------------------------------------------------------------------------
..  integration_trial.rst : R5, R7 and R9 views tried by an integrator
..  ---------------------------------------------------------------------------

============================================
Integration trial on the R5, R7 and R9 views
============================================

The hand-off views of the routed R5 database were rebuilt by make into a folder of
their own, checked, and then used as a new integrator would use them: the netlist
was timed with its SPEF and the hand-off constraints in both modes, and the abstract
and timing models were put into a small chip. Every figure below comes from these
commands, on the R5 database (``build/riftia_doa``), against sign-off run S2::

    make views BUILD=build/riftia_doa VIEW_DIR=build/views VIEW_LOGS=build/views/logs \
         -o build/riftia_doa/finish.odb FLOW_THREADS=2 -j2
    make integration-trial BUILD=build/riftia_doa VIEW_DIR=build/views \
         TRIAL_DIR=build/views/integration_trial TRIAL_SIGNOFF=build/signoff-s2 \
         -o build/riftia_doa/finish.odb FLOW_THREADS=2 -j2

``-o`` keeps make from rebuilding the layout. The views took about three minutes, the
four timer sessions of the trial about five minutes each and the two chip sessions
about one minute each.

1. Views and their checks
=========================

Before this run the shift-mode SDC of the views was a copy of the sign-off
constraints, which source a script of the build machine. The new path check was run
on those R5 views first and failed, as it should::

    handoff paths: build/riftia_doa/views/riftia_doa_shift.sdc names 1 paths, such as /opt/signoff/sdc.tcl
    HANDOFF PATHS FAIL

The two hand-off SDC files are now written by the views script itself, in a session
that loads the slow and fast corners with the layout's parasitics and reads the
mode's own constraints as sign-off does. Each constraint is written again with its
values resolved, with the comments and reasons of the source. On the rebuilt views
the checks passed::

    abstract check: build/views/riftia_doa.lef, 215.568 x 134.730 um, 272 pins, 38025 M7 obstructions
      1123 reserved M7 tracks of 3368, from 0.016 um at 0.192 um
      38025 drawn M7 shapes, 0 not blocked in the abstract
      VDD: 20 M9 straps
      VSS: 20 M9 straps
      clk 1.956 um from the center of the south edge
      det_data: 128 pins, in bit order
    ABSTRACT CHECK PASS
    handoff paths: 11 files, no path of this machine
    HANDOFF PATHS PASS

The abstract check was seen to fail on two planted faults, each in a copy of the
abstract under ``build/views/planted``. The first copy got an M7 rectangle on
reserved track 300, added after the ``OBS`` line by the following command. The
second copy lost its first M7 obstruction::

    awk '{print} /^  OBS$/ && !done {print "    LAYER M7 ;"; print "     RECT  19.2 50 19.232 51 ;"; done=1}' \
        build/views/riftia_doa.lef > build/views/planted/riftia_doa.lef

The check then failed on each copy, as follows::

    FAIL 1 abstract M7 shapes on reserved tracks
      at 19.200 50.000 19.232 51.000
    ABSTRACT CHECK FAIL (1)

    FAIL 1 drawn M7 shapes missing from the abstract
      at 58.496 0.053 58.528 0.235
    ABSTRACT CHECK FAIL (1)

Each Liberty model was written in a session that loads only its corner, so that each
keeps its own clock-to-output, and from the functional constraints without the port
driver, which would otherwise be counted into every arc. Its header states that
paths through the register files rest on their typical-only views and are estimates,
its area is the outline (29,043.5 um2 in place of the cell area of 19,743 um2), and
every signal pin is related to the VDD and VSS ``pg_pin`` entries. OpenROAD read the
slow and fast models in the chip trial without a warning about them.

2. Reference registers
======================

Sign-off picks, at each corner, the register nearest the mean clock arrival. The
first hand-off SDC written this way named such a register too, behind the rotation
unit's clock gate. In shift mode that gate's test enable is held at 1, and the
timer then gave the register no clock arrival, so the trial's first shift session
stopped on it. The views script now takes the register nearest the mean among
those outside every clock gate, at both corners: for ``clk``
``u_engine.u_sequencer.queue_word1[46]``, 1.1 ps from the mean, and for
``ring_clk`` ``u_event_crossing.increment_q[13]``, 0.6 ps from the mean. Sign-off
S2 took ``u_engine.u_rotation_unit.u_scalar_pipe.word_a_q[2][11]`` (SS) and
``u_engine.u_rotation_unit.scalar_q[0][35]`` (FF) for ``clk``, and
``u_ring_slice.threshold_q[5]`` (SS) and ``u_ring_slice.address_q[7]`` (FF) for
``ring_clk``. The clock arrivals at these registers are given in the following
table, in ps from the input of the port driver, with the hand-off register's
arrival from the pin in parentheses.

========  ======  =================  ================
Clock     Corner  Hand-off register  Sign-off S2
========  ======  =================  ================
clk       SS      249.7 (241.4)      248.8
clk       FF      152.2 (147.7)      150.6
ring_clk  SS      135.9 (113.2)      134.6
ring_clk  FF      77.1 (65.7)        75.7
========  ======  =================  ================

The hand-off budgets therefore sit 0.9 to 1.6 ps later than sign-off's.

3. Hand-off netlist against sign-off
====================================

The scan-inserted netlist was timed in OpenSTA with the SPEF and the hand-off SDC of
the same corner, one mode and corner a session. Each port's slack is that of the
worst path through its pin. Sign-off's figure is taken from its list of the worst
path of every endpoint, which shows a path from an input only where that path is
its endpoint's worst. The following table gives the worst slack of each interface
in functional mode, in ps.

=======================================  ================  ================  ================  ================
Interface                                Setup SS, S2/h-o  Hold SS, S2/h-o   Setup FF, S2/h-o  Hold FF, S2/h-o
=======================================  ================  ================  ================  ================
det_valid, det_first, det_data, det_tag  37.0 / 37.0       103.8 / 107.1     271.7 / 270.3     39.1 / 42.9
det_ready                                170.5 / 160.3     229.3 / 233.9     296.1 / 292.8     126.0 / 126.4
res_ready                                45.1 / 44.7       102.9 / 104.6     198.8 / 199.4     51.5 / 54.5
res_valid, res_data                      121.3 / 113.0     117.4 / 117.9     239.3 / 236.8     59.0 / 56.6
ring_in_data, ring_in_frame, ring_rst_n  1303.1 / 1295.7   76.3 / 78.5       1572.0 / 1567.5   34.8 / 36.3
ring_out_data, ring_out_frame            1749.1 / 1744.2   103.6 / 104.1     1811.2 / 1810.5   49.9 / 50.0
rst_n                                    281.1 / 230.8     113.3 / 116.8     404.1 / 374.0     55.2 / 59.0
scan_in[15:0]                            239.8 / 235.3     44.1 / 50.7       378.5 / 374.8     28.6 / 35.0
scan_out[15:0]                           145.5 / 142.2     139.4 / 139.5     279.6 / 277.2     74.1 / 72.1
Whole design                             28.9 / 24.7       26.5 / 28.5       198.8 / 199.4     12.3 / 13.3
=======================================  ================  ================  ================  ================

The differences have three causes:

* The views' SPEF comes from the layout tool's extraction (1.69 million pieces of
  metal), while sign-off extracts its own (1.22 million segments). The design's
  worst setup path, which is internal and has no budget, reads 24.7 ps against
  28.9 ps at SS for that reason alone, and the output paths to the far edges
  (``res_*``, ``det_ready``) read 2.5 to 10.2 ps worse.
* ``rst_n`` reads 50 ps worse because its worst path is not in sign-off's list. It
  runs through five hold buffers, the port buffer and two gates into
  ``u_result_queue.valid_q`` (230.8 ps at SS), and that endpoint's worst path starts
  elsewhere, so sign-off shows only the path into ``rst_pin_q`` (281.1 ps).
* The reference registers differ (section 2), by 0.9 to 1.6 ps.

In shift mode, setup agrees within about 10 ps except ``scan_out[15:0]`` (+21 ps)
and the ring inputs (+45 ps), and hold reads much better in the trial for the scan
ports:
``scan_in[15:0]`` 81.0 against 44.1 ps and ``scan_out[15:0]`` 233.1 against 139.4 ps
at SS. OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so in shift mode the registers behind the lane, loader, rotation, angle and
ring clock gates have no clock in the trial's sessions, and their paths are left
out. A separate OpenSTA session on the netlist with the shift SDC at SS, without
parasitics, found a rising clock arrival at 3,377 of the 17,708 register clock
pins. Sign-off times them: its shift-mode port slacks equal its functional ones. The
hand-off netlist therefore does not give shift-mode timing of the gated registers
in plain OpenSTA, and the integration notes say so.

4. Chip trial
=============

The chip is 335.6 by 254.7 um, with the block at (59.616, 58.320) um and 60 um of
free die on every side. It holds the block, one DFFHQNx1 for each of its 268 signal
ports, placed 3 um outside the pin and legalized (at most 1.2 um of displacement),
and a BUFx12f on each clock pin of the block. Clocks are ideal with a transition of
25 ps, the uncertainties are those of the block, and parasitics are estimated from
placement. No power grid was built and nothing was routed.

With ideal clocks OpenSTA reads the timing model's clock-tree arcs and places the
block's clock pin ahead by the insertion delay, so that the chip's registers and the
block's registers share the ideal edge. Each port's slack was taken twice: against
the chip's own register, and at the block's budget, that is with the outside part
of the path taking exactly its share of the period. The following table gives the
slack at the budgets against sign-off's slack of the same ports, in ps.

=======================================  ==================  ==================  ==================  ==================
Interface                                Setup SS, S2/chip   Hold SS, S2/chip    Setup FF, S2/chip   Hold FF, S2/chip
=======================================  ==================  ==================  ==================  ==================
det_valid, det_first, det_data, det_tag  37.0 / 66.3         103.8 / 173.3       271.7 / 293.3       39.1 / 77.4
det_ready                                170.5 / 224.2       229.3 / 242.4       296.1 / 325.9       126.0 / 137.7
res_ready                                45.1 / 69.0         102.9 / 177.2       198.8 / 220.1       51.5 / 92.7
res_valid, res_data                      121.3 / 195.9       117.4 / 107.1       239.3 / 281.1       59.0 / 58.1
ring_in_data, ring_in_frame, ring_rst_n  1303.1 / 1312.7     76.3 / 101.1        1572.0 / 1579.1     34.8 / 45.4
ring_out_data, ring_out_frame            1749.1 / 1763.0     103.6 / 104.5       1811.2 / 1817.9     49.9 / 53.3
=======================================  ==================  ==================  ==================  ==================

Against the chip's own registers the worst slacks were +384.9 ps setup
(``det_first``) and +85.1 ps hold (``ring_out_data[0]``) at SS, and +638.6 ps setup
(``det_valid``) and +42.3 ps hold (``ring_out_data[0]``) at FF. ``scan_en`` has
no arc in the models, because they are written in functional mode with ``scan_en``
held at 0.

The trial reads the budgets better than sign-off, by up to 75 ps for setup at the
outputs and 74 ps for hold at the inputs. Two causes were seen in the trial's path
reports:

* For a hold check at a block input, OpenSTA takes the model's largest clock-tree
  delay, 290.9 ps at SS at the 25 ps clock slew, while the budgets count from the
  mean arrival, 241.4 ps from the pin. That alone reads 49.5 ps of hold that the
  block does not have. For setup it takes 233.8 ps, 7.6 ps pessimistic.
* Sign-off drives each input through a BUFx2 (RVT) and loads ``res_*`` with 10 fF
  and the other outputs with 4 fF, while the chip drives each pin from a register
  3 um away and loads each output with one register input.

The rest of the difference was not taken apart. The trial confirms that the models
carry the port timing and meet every budget at SS and FF, but that an ideal-clock
analysis on the models reads hold at the block's inputs optimistically. Hold at the
ports is signed off from the netlist, and the integration notes say so.

5. Not run
==========

The typical corner was not part of the trial. The chip was neither routed nor given
a power grid, so the abstract's blockages and pins were read by the placer only and
no chip router used the reserved M7 tracks. Sign-off was not run on the hand-off SDC
files themselves, and ``constraints/shift.sdc`` was left as it was.

6. Release 1.0 views (R7) against sign-off S3
=============================================

The trial was run again on the views of release 1.0, which ``make signoff`` built from
a clean checkout as layout run R7, against the whole sign-off run on it, S3. The
views were used as that build wrote them, and ``-o`` kept make from rebuilding the
layout or the views, so only the trial's own sessions ran::

    make integration-trial BUILD=build/release/build/riftia_doa \
         VIEW_DIR=build/release/build/riftia_doa/views TRIAL_DIR=build/integ/trial \
         TRIAL_SIGNOFF=build/release/build/signoff/riftia_doa \
         -o build/release/build/riftia_doa/finish.odb FLOW_THREADS=1 -j4

``build/release`` is the release's own checkout and build, which the trial only read.

The abstract check and the path check had passed in the release build, with 38,099
M7 obstructions in place of R5's 38,025 and the same 1,123 reserved tracks. The
abstract's 272 pins, the VDD and VSS straps included, are at exactly the R5
positions. The trial ended as follows::

    INTEGRATION TRIAL PASS

The hand-off SDC of R7 names ``u_engine.u_lane_control.scalar_index_pipe[16]`` for
``clk`` and ``u_ring_slice.ring_out_data[2]`` for ``ring_clk``. Sign-off S3 took
``u_engine.u_rotation_unit.vector_q[10][81]`` (SS) and
``u_engine.g_lane[0].u_lane.u_cmul.product_real[7]`` (FF) for ``clk``, and
``u_ring_slice.framing_errors_q[28]`` (SS) and ``u_ring_slice.sweep_limits_q[25]``
(FF) for ``ring_clk``. Their clock arrivals are given in the following table, in ps
from the input of the port driver, with the hand-off register's arrival from the pin
in parentheses.

========  ======  =================  ================
Clock     Corner  Hand-off register  Sign-off S3
========  ======  =================  ================
clk       SS      249.8 (240.8)      250.3
clk       FF      153.8 (149.0)      151.5
ring_clk  SS      132.3 (110.0)      130.4
ring_clk  FF      73.1 (61.9)        72.6
========  ======  =================  ================

The following table gives the worst slack of each interface in functional mode, from
the hand-off netlist with its SPEF and SDC against S3, in ps.

=======================================  ================  ================  ================  ================
Interface                                Setup SS, S3/h-o  Hold SS, S3/h-o   Setup FF, S3/h-o  Hold FF, S3/h-o
=======================================  ================  ================  ================  ================
det_valid, det_first, det_data, det_tag  22.0 / 20.3       110.8 / 114.9     260.9 / 255.3     43.5 / 48.6
det_ready                                158.1 / 143.7     249.9 / 256.9     292.2 / 289.3     128.1 / 129.0
res_ready                                17.1 / 24.2       99.5 / 98.2       176.8 / 178.2     55.2 / 55.8
res_valid, res_data                      118.8 / 106.1     108.1 / 107.8     239.7 / 240.4     52.6 / 50.0
ring_in_data, ring_in_frame, ring_rst_n  1231.3 / 1223.5   79.5 / 81.1       1538.3 / 1535.8   35.9 / 36.5
ring_out_data, ring_out_frame            1746.5 / 1741.3   104.2 / 105.8     1813.5 / 1810.5   49.3 / 50.2
rst_n                                    277.5 / 255.8     115.3 / 118.1     400.0 / 382.4     59.7 / 61.5
scan_in[15:0]                            256.4 / 255.9     40.4 / 46.2       385.7 / 381.6     25.8 / 30.0
scan_out[15:0]                           157.9 / 150.5     161.5 / 157.2     292.6 / 294.4     83.5 / 77.6
Whole design                             17.1 / 14.1       32.2 / 31.9       176.8 / 178.2     7.0 / 11.1
=======================================  ================  ================  ================  ================

Apart from ``rst_n``, the port slacks agree with S3 within 15 ps. The causes are
those of section 3:

* The views' SPEF comes from the layout tool's extraction. The output paths to the
  far edges read worse by it, ``det_ready`` by 14.4 ps and ``res_*`` by 12.7 ps at
  SS, and the design's worst setup path reads 14.1 ps against 17.1 ps.
* ``rst_n`` reads 21.7 ps worse at SS and 17.6 ps at FF. Sign-off's list shows only
  its path into ``rst_pin_q``, and its worst path ends elsewhere.
* ``res_ready`` is the one port that reads better, by 7.1 ps at SS. Sign-off's worst
  path from it runs through six hold buffers into ``u_result_queue.port_word[49]``.
  The trial reads that path at 24.4 ps (its worst, into ``result_free[3]``, at
  24.2 ps), with a data delay within 0.5 ps of sign-off's. Sign-off's SS reference
  register sits behind the rotation unit's clock gate and reaches its late arrival
  at 273.6 ps, against 269.9 ps at the hand-off register, which moves the budget
  3.7 ps. The capturing register's clock arrives 3.0 ps later with the views' SPEF.

The worst port setup slack at SS is therefore +17.1 ps in S3 (``res_ready``) and
+20.3 ps in the trial (``det_*``), against +37.0 ps on R5. R7 has lost 15 ps of
setup on the detection inputs and 28 ps on ``res_ready`` against R5, and 72 ps on the
ring inputs, while its clock skew in S3 is 45.3 ps against 39.5 ps in S2. Every port
still meets its budget.

In shift mode the setup slacks agree within 15 ps, except the ring inputs (+68.4 ps at
SS, +27.9 ps at FF) and ``scan_in[15:0]`` (+9.0 ps at SS), and every port's shift
setup slack is above 4.39 ns. Hold reads better in the trial for the scan ports
(``scan_in[15:0]`` 56.1 against 40.4 ps and ``scan_out[15:0]`` 244.9 against
161.5 ps at SS), because the gated registers have no clock in plain OpenSTA. An
OpenSTA session on the R7 netlist with the shift SDC at SS, without parasitics,
found a rising clock arrival at 3,377 of the 17,708 register clock pins, as on R5.
That session was run outside make. The difference on the ring inputs was not taken
apart.

In the chip, every port met its budget at SS and FF, as the following table gives
against sign-off's slack of the same ports, in ps.

=======================================  ==================  ==================  ==================  ==================
Interface                                Setup SS, S3/chip   Hold SS, S3/chip    Setup FF, S3/chip   Hold FF, S3/chip
=======================================  ==================  ==================  ==================  ==================
det_valid, det_first, det_data, det_tag  22.0 / 66.3         110.8 / 182.3       260.9 / 285.0       43.5 / 80.2
det_ready                                158.1 / 210.5       249.9 / 278.0       292.2 / 320.8       128.1 / 147.3
res_ready                                17.1 / 64.6         99.5 / 167.1        176.8 / 207.1       55.2 / 89.7
res_valid, res_data                      118.8 / 192.0       108.1 / 108.0       239.7 / 285.4       52.6 / 54.6
ring_in_data, ring_in_frame, ring_rst_n  1231.3 / 1234.0     79.5 / 101.8        1538.3 / 1543.8     35.9 / 47.4
ring_out_data, ring_out_frame            1746.5 / 1760.1     104.2 / 106.6       1813.5 / 1819.5     49.3 / 52.0
scan_in[15:0]                            256.4 / 303.5       40.4 / 121.9        385.7 / 411.9       25.8 / 65.0
=======================================  ==================  ==================  ==================  ==================

Against the chip's own registers the worst slacks were +374.7 ps setup
(``det_valid``) and +87.4 ps hold (``ring_out_data[0]``) at SS, and +627.8 ps setup
(``det_valid``) and +41.0 ps hold (``ring_out_data[7]``) at FF. ``scan_en`` again has
no arc in the models.

The models read the budgets better than S3, by up to 73 ps for setup at the outputs
(``res_*`` at SS) and 82 ps for hold at the inputs (``scan_in`` at SS), for the causes
of section 4. A path report of the chip at SS, from a copy of the trial's chip script
with four more path reports, run once outside make, shows the size of the first. For
a hold check at a block input OpenSTA takes 292.4 ps of clock-tree delay from the R7
model, 51.6 ps more than the mean insertion of 240.8 ps from the pin, and for setup
it takes 220.6 ps, 20.2 ps pessimistic. The R7 model's clock-tree range is wider
than R5's (208.1 to 278.7 ps at SS for ``clk``, against 221.2 to 277.2 ps), so the
setup side is more pessimistic than on R5.

The typical corner was again not run, the chip was neither routed nor given a power
grid, and sign-off was not run on the hand-off SDC files.

7. Release views (R9) against sign-off S4
=========================================

The trial was run on the views of run R9, which ``make signoff`` built from a clean
checkout of commit 6a4d003 with the layout of run R8l (bank read crossbar joined by
row), against the whole sign-off run on it, S4. The views were used as that build wrote
them, and ``-o`` kept make from rebuilding the layout or the views::

    make integration-trial BUILD=build/rel9build/riftia_doa \
         VIEW_DIR=build/rel9build/riftia_doa/views TRIAL_DIR=build/integ9/trial \
         TRIAL_SIGNOFF=build/rel9build/signoff/riftia_doa \
         -o build/rel9build/riftia_doa/finish.odb FLOW_THREADS=2 -j2

``build/rel9build`` is the build folder of the release's own checkout, which the trial
only read. The six sessions were first run by the same command with their result files
as targets, while S4 was still running, and the command above then ran only the
comparison, on S4's timing tables after its slack check had passed. The four timer
sessions took about three minutes each, two at a time, and the two chip sessions under
20 s each.

The abstract check and the path check had passed in the release build, as follows::

    abstract check: build/riftia_doa/views/riftia_doa.lef, 213.840 x 133.920 um, 272 pins, 36806 M7 obstructions
      1114 reserved M7 tracks of 3341, from 0.016 um at 0.192 um
      36806 drawn M7 shapes, 0 not blocked in the abstract
      VDD: 19 M9 straps
      VSS: 20 M9 straps
      clk 1.956 um from the center of the south edge
      det_data: 128 pins, in bit order
    ABSTRACT CHECK PASS
    handoff paths: 11 files, no path of this machine
    HANDOFF PATHS PASS

The R9 outline is 213.840 by 133.920 um, against 215.568 by 134.730 um in R7, and the
pins, straps and M7 tracks moved with it. Of the 270 signal pins only ``scan_in[0]`` and
``scan_in[10]`` to ``[12]`` kept their R7 positions, and the abstract's signal pins
agree with those of the routed DEF. VDD has 19 straps in place of 20, because the R7
strap at x = 212.16 um lies outside the narrower core (x = 2.160 to 211.680 um in the
DEF rows), and the straps of both nets end at y = 131.769 um. The timing models give
the outline as their area, 28,637.5 um2.

The hand-off SDC of R9 names ``u_engine.u_lane_control.write_bank_pipe[56]`` for ``clk``
and ``u_config_crossing.u_request_sync.q`` for ``ring_clk``. Sign-off S4 took
``u_engine.g_lane[0].u_lane.aligned_imaginary_q[2]`` (SS) and
``u_result_queue.storage[1][48]`` (FF) for ``clk``, and ``u_ring_slice.write_low_q[12]``
(SS) and ``u_ring_slice.saturations_q[0]`` (FF) for ``ring_clk``. Their clock arrivals
are given in the following table, in ps from the input of the port driver, with the
hand-off register's arrival from the pin in parentheses.

========  ======  =================  ================
Clock     Corner  Hand-off register  Sign-off S4
========  ======  =================  ================
clk       SS      262.6 (251.1)      261.7
clk       FF      159.9 (154.0)      158.3
ring_clk  SS      139.1 (130.8)      138.1
ring_clk  FF      81.8 (77.3)        81.9
========  ======  =================  ================

The mean arrivals at the hand-off registers lie from 0.1 ps earlier to 1.6 ps later
than those at sign-off's.

The following table gives the worst slack of each interface in functional mode, from
the hand-off netlist with its SPEF and SDC against S4, in ps.

=======================================  ================  ================  ================  ================
Interface                                Setup SS, S4/h-o  Hold SS, S4/h-o   Setup FF, S4/h-o  Hold FF, S4/h-o
=======================================  ================  ================  ================  ================
det_valid, det_first, det_data, det_tag  39.2 / 36.3       62.1 / 62.5       272.4 / 268.3     29.6 / 30.5
det_ready                                258.8 / 253.9     152.4 / 151.9     351.9 / 353.1     74.3 / 72.7
res_ready                                27.6 / 28.2       127.3 / 123.0     199.8 / 196.7     63.3 / 64.9
res_valid, res_data                      249.4 / 242.7     96.3 / 95.0       318.2 / 318.2     50.4 / 49.2
ring_in_data, ring_in_frame, ring_rst_n  1243.6 / 1233.9   73.9 / 76.2       1535.1 / 1533.0   31.2 / 32.9
ring_out_data, ring_out_frame            1734.8 / 1732.4   98.2 / 99.0       1808.1 / 1805.9   48.9 / 48.6
rst_n                                    259.6 / 169.7     135.6 / 139.5     400.2 / 352.5     56.9 / 59.8
scan_in[15:0]                            254.1 / 255.1     51.7 / 53.9       393.5 / 391.0     37.3 / 39.4
scan_out[15:0]                           133.3 / 116.1     156.7 / 156.7     266.3 / 260.2     81.2 / 80.7
Whole design                             27.6 / 20.7       30.8 / 31.2       199.8 / 196.7     11.8 / 11.0
=======================================  ================  ================  ================  ================

Apart from ``rst_n`` and the setup of ``scan_out[15:0]`` at SS, the port slacks agree
with S4 within 10 ps. A timer session on the hand-off netlist and SDC at SS with S4's
own parasitics in place of the views' SPEF, run once outside make, separates the
causes:

* The views' SPEF comes from the layout tool's extraction. With S4's parasitics the
  design's worst setup path reads 29.3 ps in place of 20.7 ps (the route check of the
  R9 build reads 20.6 ps with the layout's extraction), ``scan_out[12]`` reads 129.9 in
  place of 116.1 ps and ``det_valid`` 42.7 in place of 36.3 ps. Of the 17.2 ps by which
  ``scan_out[15:0]`` reads worse than S4 at SS, 13.8 ps come from the extraction. Its
  worst path starts at a register behind the rotation unit's clock gate and runs
  through two BUFx2 to the south edge.
* ``rst_n`` reads 89.9 ps worse at SS and 47.7 ps at FF. Sign-off's list shows only its
  path into ``rst_pin_q``, which S4 reads at 259.6 ps and the trial at 261.2 ps at SS.
  Its worst path runs from the port buffer through an AND2, two inverters and an AND3
  into ``u_input_queue.ready_q`` (169.7 ps at SS, 180.8 ps with S4's parasitics), and
  that endpoint's worst path in S4 starts at ``det_first`` (149.8 ps).
* The reference registers differ. S4's SS register for ``clk`` sits behind lane 0's
  clock gate. With S4's parasitics the outputs ``scan_out[12]``, ``res_data[57]`` and
  ``det_ready`` read 3.4 ps less than S4 at SS and the inputs ``det_valid`` and
  ``res_ready`` 3.4 to 3.5 ps more, as budgets that count from a register with a late
  clock arrival about 3.4 ps earlier than sign-off's would give, although the mean
  arrivals differ by 0.9 ps the other way.

The worst port setup slack at SS is therefore +27.6 ps in S4 and +28.2 ps in the trial,
both at ``res_ready``, against +17.1 ps in S3. The worst port hold slack is +29.6 ps in
S4 and +30.5 ps in the trial, at FF on the detection inputs, against +25.8 ps in S3
(``scan_in``). Against R7 and S3, R9 gains 17 ps of setup on the detection inputs, 10 ps
on ``res_ready`` and more than 100 ps on ``det_ready`` and ``res_*``, and loses 25 ps on
``scan_out[15:0]`` and 14 ps of hold at FF on the detection inputs. These changes were not
taken apart. Every port still meets its budget.

In shift mode the setup slacks agree with S4 within 10 ps, except the ring inputs
(+108.7 ps at SS, +52.5 ps at FF), ``scan_in[15:0]`` (+15.4 ps at SS) and ``rst_n``
(27.4 ps less at SS, for the cause above). Every shift setup slack that the trial times
is above 4.42 ns, and every one in S4 above 4.38 ns. S4's worst shift path from the ring
inputs runs from ``ring_in_frame`` into ``u_ring_slice.saturations_q[1]``, which is
clocked through the ring slice's clock gate, and in plain OpenSTA the gated registers
have no clock in shift mode, so the trial leaves that path out. For the same reason no
shift-mode path reaches ``scan_out[0]`` to ``[15]`` or starts at ``scan_in[0]`` to
``[9]`` in the trial. In R9 the first register of chains 0 to 9 and the last register of
every chain from 0 to 15 are behind a clock gate (in R7 ``scan_out[6]`` was timed). An
OpenSTA session on the R9 netlist with the shift SDC at SS, without parasitics, run
outside make, found a rising clock arrival at 3,377 of the 17,708 register clock pins,
as on R7.

In the chip, every port met its budget at SS and FF, as the following table gives
against sign-off's slack of the same ports, in ps.

=======================================  ==================  ==================  ==================  ==================
Interface                                Setup SS, S4/chip   Hold SS, S4/chip    Setup FF, S4/chip   Hold FF, S4/chip
=======================================  ==================  ==================  ==================  ==================
det_valid, det_first, det_data, det_tag  39.2 / 76.5         62.1 / 120.6        272.4 / 291.7       29.6 / 62.1
det_ready                                258.8 / 311.5       152.4 / 163.5       351.9 / 382.1       74.3 / 81.7
res_ready                                27.6 / 63.2         127.3 / 189.0       199.8 / 219.0       63.3 / 99.4
res_valid, res_data                      249.4 / 313.8       96.3 / 91.2         318.2 / 353.7       50.4 / 50.4
ring_in_data, ring_in_frame, ring_rst_n  1243.6 / 1250.2     73.9 / 91.8         1535.1 / 1542.5     31.2 / 40.9
ring_out_data, ring_out_frame            1734.8 / 1750.9     98.2 / 99.6         1808.1 / 1815.0     48.9 / 50.0
scan_in[15:0]                            254.1 / 293.4       51.7 / 124.0        393.5 / 414.9       37.3 / 75.8
=======================================  ==================  ==================  ==================  ==================

Against the chip's own registers the worst slacks were +387.3 ps setup (``det_valid``)
and +72.5 ps hold (``res_data[31]``) at SS, and +634.4 ps setup (``det_valid``) and
+37.8 ps hold (``ring_out_data[1]``) at FF. ``scan_en`` again has no arc in the models.

The models read the budgets better than S4, by up to 64 ps for setup at the outputs
(``res_*`` at SS) and 72 ps for hold at the inputs (``scan_in`` at SS), for the causes of
section 4. The one exception is hold at ``res_*`` at SS, which reads 5.1 ps worse in
the chip. A path report of the chip at SS, from a copy of the trial's chip script with
four more path reports, run once outside make, shows the size of the first cause. For a
hold check at a block input OpenSTA takes 296.5 ps of clock-tree delay from the R9
model, 45.4 ps more than the mean insertion of 251.1 ps from the pin, and for setup it
takes 234.3 ps, 16.8 ps pessimistic. The R9 model's clock-tree range for ``clk`` at SS
is 222.1 to 283.2 ps, narrower than R7's 208.1 to 278.7 ps.

The typical corner was again not run, the chip was neither routed nor given a power
grid, and sign-off was not run on the hand-off SDC files.
