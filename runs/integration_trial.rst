..  ---------------------------------------------------------------------------
..  integration_trial.rst : hand-off views of R5 tried as an integrator would
..  ---------------------------------------------------------------------------

=================================
Integration trial on the R5 views
=================================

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
