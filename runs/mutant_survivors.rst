..  ---------------------------------------------------------------------------
..  mutant_survivors.rst : surviving mutants and the unit tests that kill them
..  ---------------------------------------------------------------------------

================================
Surviving mutants and unit tests
================================

The mutant check of release 1.1 at two lanes leaves four survivors, those of
*Riftia-DOA Design Review*, row R-14. Each mutation was written into a scratch copy
of the RTL and run through the top-level testbench, and each was then given a unit
test at LANES = 2 that kills it. The RTL and the mutant draw are unchanged. All runs
were made on commit ``8bc84ab``, whose build RTL is that of release 1.1.

1. Mutant check
===============

The check (``signoff run signoff/riftia_doa.toml --only mutants -j 4``, 389 s) drew
the same mutants as the run record *Saturation case, mutant survivors and assertions*
and gave the same verdicts::

    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The following table gives each survivor as the check reports it, with its effect
as read off the check's mutated netlist. The check reports mutant 100 at line 66,
although the shared read condition it changes stands at line 60.

======  ===============================  =========================================  ==========================================
Mutant  Line                             Change                                     Effect
======  ===============================  =========================================  ==========================================
28      rtl/riftia_bank_array.sv:66      ``lane_read_bank[lane] == 4'(bank)``       Every read of lane 1 also reads bank 10
                                         stuck at 1, for lane 1 in the read enable  (eigenvector bank 2) at lane 1's address
                                         and address of ``g_vector[2]``
97      rtl/riftia_lane_control.sv:380   ``phase_q == PHASE_IDLE`` stuck at 0 in    While the lane control idles, the own
                                         the hold counts of bank 9                  and earlier write counts of bank 9 count
                                                                                    down apart instead of merging
99      rtl/riftia_lane_control.sv:786   ``emit`` stuck at 1 as the condition of    A VLR held in its last slot goes idle
                                         ``if (emit)`` for ``phase_q`` in the VLR   without issuing that slot
                                         phase
100     rtl/riftia_bank_array.sv:66      ``shared_read_enable && shared_read_bank   Matrix bank 0 is read in every cycle, at
                                         == 4'(bank)`` stuck at 1 in the read       address 0 when no requester names it
                                         enable of ``g_matrix[0]``
======  ===============================  =========================================  ==========================================

In the scratch copies the mutations have the following source form. For mutant 28
the count that feeds the two-reads assertion was left unchanged, since the check
removes assertions before it mutates.

======  ==========================================================================
Mutant  Edit of the scratch copy
======  ==========================================================================
28      Lane read condition ``... && (lane_read_bank[lane] == 4'(bank) || (bank ==
        10 && lane == 1))`` for ``read_enable`` and ``read_address``
97      ``else if ((phase_q == PHASE_IDLE && bank != 9) || take)``
99      ``phase_q <= PHASE_IDLE`` on ``last_slot`` outside ``if (emit)``
100     ``read_enable[0] = 1'b1`` in every cycle
======  ==========================================================================

2. Search at the ports
======================

The top-level testbench was built on the unmodified RTL and on each scratch copy and
run with all ten runs. The random seeds vary the back-pressure at the results and
the gaps between beats. The two extra case sets were written by the case generator
with seeds 7 and 11 into a scratch folder (145 detections each, zero to four
sources) and read through ``+cases``. The following table gives the runs that
passed.

========================  ==========  ======  ======  ======  ======
Input                     Unmodified  28      97      99      100
========================  ==========  ======  ======  ======  ======
tests/cases, seeds 1-3    30 of 30    30      30      30      30
Case set, seed 7          10 of 10    10      10      10      10
Case set, seed 11         10 of 10    10      10      10      10
========================  ==========  ======  ======  ======  ======

No input was found that kills a survivor at the ports, for the reasons that row
R-14 gives. At two lanes both lanes read eigenvector banks at one address, no
requester uses a bank word except in the cycle after its own read, and no VLR is
held. Mutant 97 changes no port of the lane control at all. In an idle cycle the
split counts of bank 9 decrement each cycle, and their maximum equals the merged
count of the unmutated design. The merge is made again on the take that ends the
idle cycles, and an idle lane control issues no read, so the hold is never seen.
A scratch lockstep run of both lane controls on random instructions and random
pending scalars found the hold counts different in 827 to 1,003 cycles and the
ports never different. It ran three seeds of 300,000 cycles, with an instruction
offered at one draw in four and a W1 to banks 8 to 10 in half of the instruction words.

3. Unit tests
=============

Both benches run at LANES = 2 from ``tests/unit/mutants/run_mutant_tests.sh``,
which prints ``UNIT PASS mutant_tests`` and takes about 10 s.

``tb_bank_array_reads`` drives the bank array with its register files. A reference
model of the 16 banks and of each bank's read port checks the word of every
requester in every cycle (12,720 checks). The sections are a fill of every word,
held words, one address per bank and 4,000 random cycles. Held words are read from
a bank, then all requesters name that bank with their enables low while lane 1 and
then the shared port read other banks. In one address per bank, one requester reads
a bank while the other two read other banks at other addresses. Note that
*Riftia-DOA Specification*, section 6.1, makes the word valid only in the cycle
after the read. The bench also requires that a bank's read port changes only when
the bank is read, that is, that a bank's read enable is high only for a request.

``tb_lane_control_holds`` drives the lane control alone with hand-built
instruction words. Scalar VLRs are held in one lane's slot by a pending scalar
register for 0 to 6 cycles, and a VLR from two banks follows a VMAC that writes
them, so that it waits until the writes have landed. Each lane must load the
target register exactly once, with the right index, and not before the data are
ready. After a VMAC with nothing behind it, the hold counts inside the unit are
compared in every idle cycle with the counts that the write port shows. From the
second idle cycle on, each bank's earlier-write count in cycle c must equal
w - c + 1 for its latest pending write, which the write port shows in cycle w, and
its own-write count must be zero.

The following table gives each survivor with the test that kills it and the two
results. The scratch runs used the same runner with ``RIFTIA_RTL`` set to the copy.

======  ==============================================  ===========  ==============================================
Mutant  Test (section)                                  rtl/         Scratch copy
======  ==============================================  ===========  ==============================================
28      bank_array_reads (held words, one address)      UNIT PASS    UNIT FAIL, 444 mismatches (12 held words,
                                                                     6 one address, 426 random)
97      lane_control_holds (idle hold counts)           UNIT PASS    UNIT FAIL, 14 errors, bank 9 count 0 against 7
                                                                     and own count 7 while idle
99      lane_control_holds (VLR on scalars, VLR after   UNIT PASS    UNIT FAIL, 19 errors (3 scalar VLRs, 16 lane
        writes)                                                      loads after writes never issued)
100     bank_array_reads (held words)                   UNIT PASS    UNIT FAIL, 397 mismatches (111 held words,
                                                                     286 random)
======  ==============================================  ===========  ==============================================

4. Open points
==============

* The mutant check builds mutants into the block's top and runs its benches only,
  so its figures stay at 29 of 30 and 17 of 20.
* Mutant 97 is killed only through the hold counts read inside the unit. It is
  equivalent at the ports of the lane control and of the block.
* The held-word check of the bank array tests the read enables, not a function
  that section 6.1 requires.
* The source forms of the mutations were written from the mutated netlist. They
  were not run through the mutant check itself.
