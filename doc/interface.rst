..  ---------------------------------------------------------------------------
..  interface.rst : ports, registers, result words and ring packets
..  ---------------------------------------------------------------------------

=====================
Riftia-DOA Interfaces
=====================

1. Design
=========

Riftia-DOA is the ESPRIT angle solver of the radar SoC. For each detection it takes
one snapshot of the 8x8 virtual array (64 channels of 16-bit I and Q) and returns up
to four sources, each as one 64-bit word with a paired azimuth and elevation code.
Detections enter on the west edge and results leave on the east edge, both through
valid/ready handshakes on the compute clock ``clk``. The configuration registers and
the event counters sit in the ring domain, which is clocked by ``ring_clk`` and
reached through an 8-bit register ring on the south edge. The two clocks are
asynchronous.

This document describes what is seen at the ports of module ``riftia_doa``. The
arithmetic and the schedule behind it are given in the specification.

1.1 Parameters
--------------

The top module has two parameters, which the following table gives.

=========  =======  =======  ==================================================
Parameter  Default  Range    Function
=========  =======  =======  ==================================================
LANES      2        2 to 6   Number of multiply-accumulate lanes, shown in the ID register
RING_ID    6'h01    6 bits   Slice identifier that ring packets address
=========  =======  =======  ==================================================

2. Ports
========

Each port belongs to one interface, and each interface sits on one edge of the
macro, as the following table gives. The detection and result ports and ``rst_n``
are synchronous to ``clk``. The ring ports and ``ring_rst_n`` are synchronous to
``ring_clk``.

==============  ===  =====  =====  ==========================================================
Port            Dir  Width  Edge   Function
==============  ===  =====  =====  ==========================================================
clk             in   1      south  Compute clock
rst_n           in   1      south  Compute reset, active low, synchronous to clk
det_valid       in   1      west   Beat valid
det_ready       out  1      west   Beat accepted at a clk edge where det_valid is also high
det_first       in   1      west   High on beat 0 of a detection only
det_data        in   128    west   Four channels of one beat (section 4.1)
det_tag         in   16     west   Detection tag, sampled with beat 0
res_valid       out  1      east   Result word valid
res_ready       in   1      east   Result word taken at a clk edge where res_valid is also high
res_data        out  64     east   Result word (section 5.1)
ring_clk        in   1      south  Ring clock
ring_rst_n      in   1      south  Ring reset, active low, synchronous to ring_clk
ring_in_data    in   8      south  Ring byte from the previous slice
ring_in_frame   in   1      south  High on byte 0 of a packet from the previous slice
ring_out_data   out  8      south  Ring byte to the next slice
ring_out_frame  out  1      south  High on byte 0 of a packet to the next slice
scan_en         in   1      south  Scan shift enable, also the test enable of every clock gate
scan_in         in   17     south  Scan chain inputs, chains 0 to 15 on clk and chain 16 on ring_clk
scan_out        out  17     south  Scan chain outputs, in the same order
==============  ===  =====  =====  ==========================================================

Every output is driven directly by a register and depends on no input
combinationally.

3. Clocks, modes and port timing
================================

3.1 Clocks and modes
--------------------

The block has two clocks and two modes, as the following tables give.

========  ==================  =================  ===========================================
Clock     Period in func      Period in shift    Notes
========  ==================  =================  ===========================================
clk       0.952 ns            10 ns              Compute domain, 1.05 GHz
ring_clk  4.0 ns              10 ns              Ring domain, 250 MHz, asynchronous to clk
========  ==================  =================  ===========================================

=====  =======  ===================================================================
Mode   scan_en  Function
=====  =======  ===================================================================
func   0        Normal operation, as this document describes
shift  1        Scan shift through 17 chains, both clocks at 100 MHz
=====  =======  ===================================================================

3.2 Port timing
---------------

Port budgets count from the mean clock arrival at the registers of the block, as the
following table gives. Delays are given in percent of the period of the port's
clock. In shift mode all ports have the budgets of the last row at the 10 ns period.

=============  ===========  ============  =================  =====
Ports          Input delay  Output delay  Driver             Load
=============  ===========  ============  =================  =====
det_*          0 to 40 %    0 to 50 %     BUFx2_ASAP7_75t_R  4 fF
res_*          0 to 55 %    0 to 55 %     BUFx2_ASAP7_75t_R  10 fF
ring_*         0 to 50 %    0 to 50 %     BUFx2_ASAP7_75t_R  4 fF
rst_n, scan_*  0 to 40 %    0 to 50 %     BUFx2_ASAP7_75t_R  4 fF
=============  ===========  ============  =================  =====

At 0.952 ns the det_* inputs therefore arrive up to 0.381 ns after the clock, and
the res_* outputs must be valid 0.428 ns after it, because the path to the track
memory takes 55% of the period.

4. Detection input
==================

4.1 Beat format
---------------

A detection is 16 beats in channel order. Beat b carries channels 4b to 4b+3, with
channel 4b+k in bits 32k+31 to 32k of ``det_data``, as the following table gives.
Channel c belongs to array row c/8 (the elevation axis) and array column c%8 (the
azimuth axis). Beats 2r and 2r+1 carry row r.

=============  =================
det_data bits  Field
=============  =================
15:0           I of channel 4b
31:16          Q of channel 4b
47:32          I of channel 4b+1
63:48          Q of channel 4b+1
79:64          I of channel 4b+2
95:80          Q of channel 4b+2
111:96         I of channel 4b+3
127:112        Q of channel 4b+3
=============  =================

Each field is a 16-bit two's complement sample, and the value of a channel is I + jQ.

4.2 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` at which ``det_valid`` and
``det_ready`` are both high. ``det_first``, ``det_data`` and ``det_tag`` are sampled
at that edge, and ``det_tag`` is used only on a beat with ``det_first`` high.
Between transfers the block places no rule on ``det_valid`` or the data, and gaps of
any length may stand between the beats of one detection. The queue takes at most one
beat per cycle.

4.3 Framing
-----------

The input queue counts the beats of a detection from the beat that carries
``det_first``. A detection is complete when its beat 15 is transferred. It is then
counted in DETECTIONS, and its slot is ready for processing. The queue frames each
transferred beat as the following table gives.

===============================================  ===========================================================
Beat transferred                                 Outcome
===============================================  ===========================================================
det_first high, no detection open                Beat 0 of a new detection, det_tag taken as its tag
det_first low, beat n of an open detection done  Beat n+1 of that detection, n from 0 to 14
det_first high, beats 1 to 15 expected           The open detection is dropped and counts one framing error.
                                                 The beat is beat 0 of a new detection
det_first low, no detection open                 The beat is dropped and counts nothing
===============================================  ===========================================================

No detection is open after a reset of the compute domain or after beat 15, and beats
are then dropped until the next ``det_first``. A dropped detection never produces a
result word.

4.4 Queue and det_ready
-----------------------

The queue holds eight detections. A slot is claimed by beat 0 and freed when its 16
beats have been loaded for processing. ``det_ready`` is high while a slot is free or
claimed by the open detection. The beats 1 to 15 of a claimed detection are never
held back. ``det_ready`` is low in the following cases:

* all eight slots hold detections and no detection is open,
* the compute domain is in reset, from the first edge at which ``rst_n`` is sampled
  low (section 7.1),
* after a reset of the compute domain, until the configuration has arrived from the
  ring domain (section 7.1).

Detections are processed and returned in the order of their beat 0.

5. Results
==========

5.1 Result word
---------------

Each source of a detection is returned as one 64-bit word in the layout of the
following table.

=====  ===========  ==========================================================================
Bits   Field        Meaning
=====  ===========  ==========================================================================
15:0   azimuth      Azimuth code, the phase along array columns in units of pi/32768
31:16  elevation    Elevation code, the phase along array rows in units of pi/32768
47:32  tag          det_tag of the detection's beat 0
49:48  index        Source index, 0 to count-1
52:50  count        Number of sources of the detection, 0 to 4
53     last         High on the last word of the detection
54     sweep_limit  QR stopped at the sweep limit in this detection
55     saturation   A value of this detection was saturated
63:56  exponent     Exponent of the detection's largest covariance eigenvalue, two's complement
=====  ===========  ==========================================================================

An angle code is a 16-bit two's complement phase, where 0x4000 is pi/2 and 0x8000 is
-pi. The phase of a source is the angle of its eigenvalue of the rotational
invariance between subarrays shifted by one column (azimuth) or by one row
(elevation). Its conversion to a physical angle depends on the array spacing and is
done outside the block.

The reference model defines each code bit for bit, and the block returns exactly
the model's codes. Against the exact ESPRIT phases of the covariance, computed in
floating point, the codes of the accuracy check (40 detections of one to four
separated sources at each noise level, noise as the standard deviation of I and Q)
lie within the errors of the following table. The error of a detection is the
largest over its sources and both axes.

===========  ============  ===============  ============
Noise (LSB)  Median code   90th percentile  Worst code
             error         (codes)          error
===========  ============  ===============  ============
300          1             1                8
100          0.5           2                27
30           0             1                1
10           0.5           1                6
3            1             1                1
===========  ============  ===============  ============

The worst error at a noise of 100 LSB belongs to a source that the threshold counts
among the noise eigenvalues, whose codes follow any rounding. The accuracy check is
part of the budget report of *Riftia-DOA Engine Revision 2* (section 7.3), at two
lanes.

The tag, count, flags and exponent are the same in all words of a detection. The
exponent field belongs to the detection, not to the word's source, and gives the
power of two of the largest eigenvalue of the covariance as the specification
defines it.

5.2 Word order
--------------

A detection with count N returns N words with index 0 to N-1 in increasing order,
and only the last has ``last`` set. A detection with no source returns one word with
count 0, index 0, ``last`` set and both codes 0, so that each complete detection
returns its tag exactly once. Words of two detections never interleave, and
detections return in the order in which they were taken.

The source count N is the number of eigenvalues of the covariance that meet the
threshold (section 6.4), at most the source limit and never above 4.

5.3 Handshake and back-pressure
-------------------------------

A word is transferred at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, and
``res_data`` stays unchanged, until the word is transferred, unless the compute
domain is reset. A word queued into an empty result queue is shown on
``res_valid`` and ``res_data`` from the clk edge that queues it. ``res_ready`` may be
low for any length of time. Words then wait in the result queue of eight words, which
include the word shown on ``res_data``, processing stops before the result phase of a
detection until four words are free, and the input queue fills until ``det_ready``
falls. No word and no tag is lost.

6. Register ring
================

6.1 Packets
-----------

The ring carries packets from a controller outside the block through all slices in
turn. A packet is six bytes, with the frame bit high on byte 0 only, as the
following table gives.

====  ==============  =============================================================
Byte  Contents        Notes
====  ==============  =============================================================
0     op, slice       Bits 7:6 hold the operation, bits 5:0 the slice identifier
1     address         Register address (section 6.4)
2     data 7:0        For a read, filled in by the addressed slice
3     data 15:8
4     data 23:16
5     data 31:24
====  ==============  =============================================================

The operation field has four codes, as the following table gives.

=====  ==============  ====================================================================
op     Name            Meaning
=====  ==============  ====================================================================
2'b00  no operation    Passed unchanged by every slice
2'b01  write           Write data bytes 2 to 5 to the register at the address
2'b10  read            Return the register at the address in data bytes 2 to 5
2'b11  answered        A read or write that its slice has taken, passed unchanged
=====  ==============  ====================================================================

6.2 Slice behaviour
-------------------

Every byte passes the slice through exactly one ``ring_clk`` register, so
``ring_out_data`` and ``ring_out_frame`` repeat ``ring_in_data`` and
``ring_in_frame`` one cycle later, except for the bytes that the slice replaces. A
byte with the frame bit high is always taken as byte 0 and restarts the byte count.

A packet is for this slice when its byte 0 holds op 2'b01 or 2'b10 and a slice
identifier equal to RING_ID. The slice then sends byte 0 on with op 2'b11 and the
same identifier, and passes the address byte unchanged.

* For a read, the addressed register is copied into a 32-bit holding register at the
  edge at which the address byte is taken. Data bytes 2 to 5 leave with the holding
  register's bytes, least significant first, in place of the incoming bytes. An
  unused address reads as zero.
* For a write, data bytes 2 to 5 pass unchanged and are collected. The write is made
  at the edge at which byte 5 is taken, if no frame bit has arrived since byte 0. A
  write to the ID register or to an unused address is ignored.
* A packet cut by a frame bit before its byte 5 makes no write. Its header already
  shows op 2'b11, and the controller must judge a write by its complete return and
  not by the header alone.
* Bytes after byte 5 without a frame bit are passed unchanged and ignored.

6.3 Example
-----------

A read of RESULTS (address 0x10) from slice 1, which holds the value 0x000001A2,
passes the slice as the following table gives. Byte k is sampled from ring_in at
ring_clk edge n+k and is driven on ring_out from that edge to edge n+k+1, at which
the next slice samples it.

====  ====================  =======================
Byte  ring_in frame, data   ring_out frame, data
====  ====================  =======================
0     1, 0x81               1, 0xC1
1     0, 0x10               0, 0x10
2     0, any                0, 0xA2
3     0, any                0, 0x01
4     0, any                0, 0x00
5     0, any                0, 0x00
====  ====================  =======================

A write of 0x00001F40 to THRESHOLD on the same slice enters as 0x41, 0x04, 0x40,
0x1F, 0x00, 0x00 and leaves as 0xC1, 0x04, 0x40, 0x1F, 0x00, 0x00.

6.4 Registers
-------------

All registers are 32 bits wide and sits in the ring domain. The register map is
given in the following table. Unused bits read as zero and ignore writes.

=======  ==============  ======  =============================  ========================================================
Address  Name            Access  Reset value                    Contents
=======  ==============  ======  =============================  ========================================================
0x00     ID              RO      0x5244_0000 + LANES*256 + ID   Bits 31:16 0x5244, bits 15:8 LANES, bits 5:0 RING_ID
0x04     THRESHOLD       RW      0x0000_0200                    Bits 15:0, source threshold T
0x08     SOURCE_LIMIT    RW      0x0000_0004                    Bits 2:0, largest source count
0x0C     DETECTIONS      RW      0x0000_0000                    Complete detections taken
0x10     RESULTS         RW      0x0000_0000                    Result words transferred
0x14     FRAMING_ERRORS  RW      0x0000_0000                    Open detections dropped by a det_first
0x18     SWEEP_LIMITS    RW      0x0000_0000                    Detections that stopped at the sweep limit
0x1C     SATURATIONS     RW      0x0000_0000                    Detections with the saturation flag
0x20     SWEEP_LIMIT     RW      0x0000_0028                    Bits 5:0, largest number of QR sweeps
=======  ==============  ======  =============================  ========================================================

With the defaults (LANES = 2, RING_ID = 1) the ID register reads 0x5244_0201.
Addresses 0x24 to 0xFF and addresses that are not a multiple of four are unused.

THRESHOLD, SOURCE_LIMIT and SWEEP_LIMIT are the configuration registers. Eigenvalue
k of the covariance counts as a source when it is above zero and lambda_k >=
lambda_max * T / 65536, where lambda_max is the largest eigenvalue. The reset value
0x200 counts eigenvalues within 21.1 dB of the largest. Because lambda_max always
meets the rule, a detection with any non-zero input returns at least one source
unless SOURCE_LIMIT is 0. A SOURCE_LIMIT of 5 to 7 acts as 4, and 0 gives no source.

QR runs at most SWEEP_LIMIT sweeps, 40 after reset. A detection that has run that
many sweeps while part of its tridiagonal is not yet reduced stops QR, sets its
sweep_limit flag and goes on with the eigenvalues as they stand. A SWEEP_LIMIT of 0
runs no sweep, and the flag is then set unless the tridiagonal is already reduced.

6.5 Counters
------------

The five counters are 32 bits wide and wrap. Each counts an event of the compute
domain, as the following table gives. Increments cross into the ring domain and are
added to the counter when they arrive. A ring write loads the counter with the
written value.

===============  ============================================================================
Counter          Counted event in the compute domain
===============  ============================================================================
DETECTIONS       Beat 15 of a detection transferred
RESULTS          A result word transferred, the word of a detection without a source included
FRAMING_ERRORS   An open detection dropped by a beat with det_first high
SWEEP_LIMITS     A detection with the sweep_limit flag, counted when its last word is queued
SATURATIONS      A detection with the saturation flag, counted when its last word is queued
===============  ============================================================================

The compute domain sums the events of each kind in an 8-bit count that saturates at
255. Whenever the crossing is idle and a count is not zero, the five counts are
handed to the ring domain together and added to the counters, and the compute counts
restart from zero. No event is therefore lost while both domains run, and up to 255
events of each kind can wait while the ring domain is in reset.

6.6 Configuration
-----------------

The compute domain keeps a copy of the three configuration registers, which it
refreshes continuously. It requests the values, the ring domain copies the registers
when it sees the request, and the copy is loaded when they arrive. Each detection
captures the copy when it starts processing, and uses the captured values up to its
last result word. A detection starts processing after its beat 15 has been
transferred and after the previous detection has queued its last result word. Its
snapshot may be loaded earlier, while the previous detection is still processed, and
its tag is taken at the end of that load.

6.7 Crossing delays
-------------------

While both domains run, values cross between them within the bounds of the following
table.

===================  ========================================  ==========================  ==========================
Delay                From                                      To                          At most
===================  ========================================  ==========================  ==========================
Configuration delay  ring_clk edge that takes byte 5 of a      compute copy loaded         6 ring_clk + 9 clk cycles
                     write to a configuration register
Count delay          clk edge of a counted event               counter incremented         12 ring_clk + 8 clk cycles
Restart delay        first clk edge at which rst_n is sampled  first configuration loaded  6 ring_clk + 12 clk cycles
                     high after a compute reset
===================  ========================================  ==========================  ==========================

At the nominal periods the three bounds are 32.6 ns, 55.6 ns and 35.4 ns. A write
whose byte 5 is taken more than the configuration delay before beat 15 of a
detection is transferred is therefore used by that detection and by all later ones.

7. Resets
=========

Each domain has its own synchronous reset, which must be held low for at least four
cycles of its clock. Each reset pin is registered twice. The ports of the domain
close at the first edge at which the pin is sampled low, the rest of the domain is
reset two edges later, and the ports open again only after the rest of the domain
has left reset. Each clock gate in front of registers with a reset is held open while
its domain is in reset, so that all of them see the reset.

7.1 Compute domain alone
------------------------

A reset of the compute domain clears the input queue, the open detection, the
schedule, the detection in process and the result queue. These detections return no
further words. The ring registers and counters keep their values, and the ring keeps
passing packets. With e0 the first clk edge at which ``rst_n`` is sampled low and r0
the first at which it is sampled high again, the sequence is as follows:

* ``det_ready`` and ``res_valid`` are low from e0 on. A transfer at e0 itself still
  completes. A beat taken at e0 belongs to the detection that the reset drops.
* The rest of the domain is reset at every edge from e0+2 to r0+1, and runs again
  from r0+2.
* From r0+4 the compute domain requests the configuration, once the acknowledge of
  a transfer that the reset cut has fallen, and keeps ``det_ready`` low until the
  first configuration has arrived. That takes at most the restart
  delay of section 6.7 while the ring domain runs, and lasts until the ring domain
  has left reset if it is in reset too. ``det_ready`` rises one cycle after the
  configuration is loaded.
* When ``det_ready`` rises no detection is open, and beats are dropped until a beat
  with ``det_first`` arrives. ``res_valid`` stays low until the first word of a new
  detection.

Events still in the compute counts, and events at e0 or e0+1, may be lost. The
counters are exact across a compute reset only if they are written again after it.

7.2 Ring domain alone
---------------------

A reset of the ring domain restores all registers to their reset values and clears
the holding register and the byte count. The detection in process keeps running with
the configuration it captured. With n0 the first ring_clk edge at which
``ring_rst_n`` is sampled low and m0 the first at which it is sampled high again,
the sequence is as follows:

* After every edge from n0 to m0+1, ``ring_out_frame`` is 1 and ``ring_out_data`` is
  0x00. Each byte out is then byte 0 of a no-operation packet, and the next slice
  drops any packet that was cut.
* The bytes sampled at edges n0 to m0+1 are lost.
* The byte sampled at m0+2 is the first that the slice passes or decodes. A packet
  is decoded if its byte 0 is sampled at m0+2 or later. The tail of a packet that
  began earlier passes unchanged, and the next slice ignores it because it follows a
  no-operation header.
* The compute copy of the configuration takes the reset values of the configuration
  registers within the configuration delay, and detections that start processing
  after that use them.

Events that the compute domain counts during the reset are added to the counters
within the count delay from m0+2. Up to 255 of each kind are added, together with
those of a handover already raised when the reset began, and later ones are lost
(of 301 framing errors during a reset, 256 are added). A counter read in the first packet after the reset returns zero plus
the events that have arrived since.

7.3 Both domains
----------------

When both resets are low together, each domain behaves as in its own section, and
``det_ready`` stays low until the ring domain has left reset and the configuration
has arrived.

8. Scan
=======

In shift mode ``scan_en`` is held high, both clocks run at 100 MHz, and
``scan_in[i]`` shifts through chain i to ``scan_out[i]``. Chains 0 to 15 are clocked
by ``clk`` and balanced within 10%. Chain 16 holds the ring domain and is clocked by
``ring_clk``. The chains are stitched after placement, and their lengths and order
are those of the netlist delivered with the block. ``scan_en`` also opens every
clock gate. The functional ports are not valid in shift mode.

9. Requests that meet
=====================

The following table gives the outcome wherever two requests meet on one register,
slot, memory or port, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A ring write to a configuration register while a detection is processed
     - The detection keeps the values it captured. A detection that starts
       processing (section 6.6) more than the configuration delay after the write
       uses the new value. For one that starts within the configuration delay the
       order is free, and it uses either the old or the new value.
   * - Two ring writes to configuration registers within the configuration delay
     - The compute copy ends with the last written values. A detection may capture
       the values between the two writes or skip them.
   * - A beat with det_first high inside a detection (beats 1 to 15 expected)
     - Section 4.3. The open detection is dropped and counted in FRAMING_ERRORS, and
       the beat starts a new detection.
   * - A beat 0 offered while all eight slots hold detections
     - ``det_ready`` is low and the beat waits at the port. It is taken once a slot
       has been loaded.
   * - ``res_ready`` low
     - ``res_valid`` and ``res_data`` hold (section 5.3). Processing stops before
       a result phase, the input queue fills and ``det_ready`` falls. No word or tag
       is lost, and the order is kept.
   * - A ring write that lands on a counter at the same ring_clk edge as an
       increment
     - The written value is loaded and the increment is lost.
   * - A ring read whose address byte is taken at the same ring_clk edge as an
       increment of the addressed counter
     - The read returns the value before the increment, and the counter keeps the
       increment.
   * - An increment of the counter being read while the data bytes pass
     - The data bytes come from the holding register, and the four bytes belong
       to one value that the counter has held.
   * - Events of several kinds in one clk cycle
     - Each is counted, with no loss.
   * - A beat transferred at the edge where ``rst_n`` is first sampled low
     - The beat is taken and dropped with its detection (section 7.1).
   * - A word waiting for ``res_ready`` when ``rst_n`` is first sampled low
     - A transfer at e0 completes. Otherwise the word and the rest of its
       detection are lost with the result queue.
   * - A beat or word offered in the first cycle after a compute reset
     - ``det_ready`` and ``res_valid`` are low, and nothing is transferred.
       ``det_ready`` rises once the configuration has arrived.
   * - A packet whose bytes pass the slice while the ring domain enters reset
     - The packet is lost. The next slice receives no-operation frames in its place.
   * - A packet whose byte 0 arrives in the first ring_clk cycles after a ring reset
     - Section 7.2. It is decoded if its byte 0 is sampled at m0+2 or later, and
       lost otherwise.
   * - A ring reset during a detection
     - The detection runs on with its captured configuration, and its events are
       counted after the ring domain has left reset.
   * - A compute reset during a configuration transfer
     - The compute domain requests the configuration again after its reset.
   * - Ring writes to ID or to an unused address
     - Ignored. The header still returns as answered.
