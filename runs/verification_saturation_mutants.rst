..  ---------------------------------------------------------------------------
..  verification_saturation_mutants.rst : saturation case, survivors, assertions
..  ---------------------------------------------------------------------------

=================================================
Saturation case, mutant survivors and assertions
=================================================

These runs decided the saturation case of the bench, the start value of the
assertion guards (commit ``b0a94c7``) and design-review rows R-13 and R-14. They ran
on the RTL of that commit at two lanes.

Saturation case
===============

No input of the bench set the saturation flag. A random search of the cycle model
over sparse inputs of a few LSB, scored by how close each try came to a clip point,
found one that does: channel 27 at -1 + j and channel 52 at +1, all other channels
zero. The model counts four sources, and in the pairing step the squared magnitude of
the Wilkinson denominator comes out as 79956 * 2^-145, so that its reciprocal clips
at exponent 127 and all four result words carry bit 55. The search script was not
kept. The input is case ``two_lsb_channels`` of the saturation case file, written by
the case generator, whose other files came out byte for byte unchanged.

The bench runs (``signoff run --only bench``) passed 14 of 14 items, with 21.3 s of
simulation. In the saturation run the RTL matched the model bit for bit and
SATURATIONS read 1. With bit 55 cleared in a scratch copy of the expected words the
same run ended ``BENCH FAIL``, as it should.

Mutant survivors
================

Mutants 28, 97, 99 and 100 of the sign-off draw survive. The mutants check builds
the mutants into the block's top and runs only benches of that top, so the engine
unit bench with its own schedule cannot count. Monitors for the two conditions that
mutants 28 and 99 need (eigenvector banks read at two addresses in one cycle, a held
lane register load) were put into a scratch copy of the RTL and saw none in any of
the ten bench runs, at source counts of zero to four and with sweep limits of 0 and
1. Mutants 97 and 100 change nothing seen at the ports, for the reasons that row R-14
gives. No test was added.

The mutants check on the guarded RTL (``signoff run --only mutants -j 4``, 670 s)
drew the same mutants as S2 and gave the same verdicts::

    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Assertions from a random start
==============================

In two-state runs from a random power-up state, seeds 1 to 12, four assertions fired
at the first clock edge (476 ps), in the angle unit, the Givens datapath (two) and a
lane, because the flops that arm them could start as if the reset had already passed.
With those flops given the reset state as their start value, 70 seeds of short runs
and two whole runs (``sweep_limit`` with seed 3, ``compute_reset`` with seed 7) fired
no assertion, and the four-state reset simulation passed.
