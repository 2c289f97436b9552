..  ---------------------------------------------------------------------------
..  r17_one_lane_model.rst : cycle model of revision 2 at one lane
..  ---------------------------------------------------------------------------

==========================================
R17, cycle model of revision 2 at one lane
==========================================

The trial build of revision 2 (runs R15 and R16) leaves its die 2.0% above the
die-area goal. The requirements allow the sizing parameter to go below its range when
synthesis gives more than the capacity, so R17 ran the cycle model of revision 2 at
LANES = 1, where the budget is 5,200 + 11,200 = 16,400 cycles a detection. No RTL was
built at one lane.

The model of commit ``5a0f0ae`` was copied and one line changed, the range check of
``model/engine.py``, which rejects one lane:

.. code-block:: text

   -        if not 2 <= lanes <= 6:
   -            raise ValueError("LANES must be 2..6")
   +        if not 1 <= lanes <= 6:
   +            raise ValueError("LANES must be 1..6")

The program generation, the lane rounds, the pairing batches, the reduction tree and
the two-detection overlap needed no change. The budget report ran with
``python3 model/r2/budget_r2.py --lanes 1 2`` and ended ``RESULT PASS``, with every
bank port and the ownership table asserted. The case generator wrote every case file
at one lane (``gen_cases_r2.py --lanes 1``), and its words were compared with those of
``tests/cases/r2``.

Results
=======

The following table gives the mean cycles a detection by phase over the 11 workload
detections after the first.

=====  ======  ======  ==========  ===========  =====  ==============  =============  =======
Lanes  Mean    Worst   Covariance  Householder  QR     Back-transform  Least squares  Pairing
=====  ======  ======  ==========  ===========  =====  ==============  =============  =======
1      12,822  17,260  1,992       4,179        1,949  1,239           915            2,620
2      9,067   12,460  604         3,121        1,478  895             579            2,335
=====  ======  ======  ==========  ===========  =====  ==============  =============  =======

At one lane the mean is 3,578 cycles under its budget of 16,400. Every input and
result word of the 14 case files is the same at one lane as at two; only the cycle
fields of the detection headers differ. The vector register file of the one lane
holds 48 words (24 at two lanes), and both tables keep their sizes, 745 and 40 words.

What was not done
=================

No RTL was changed, linted as a whole or synthesized at one lane. In a copy of the
RTL of an earlier state, the lane and lane control benches failed at one lane on
fixed widths: the vector register index is 5 bits where 48 words need 6, the lane
control's vector-register scoreboard is sized for 24 words, and its rank counts assume
at most 8 ranks a lane. The area saved by one lane was estimated from unit areas at
about 10% of the block, not measured: a lane, its multiplier and normaliser, two loader
ports and part of the lane control go, while the vector register storage moves into
the remaining lane.

Decision
========

LANES stays at two. One lane meets its cycle budget in the model with the results
unchanged and is the largest area lever left, so it stays a candidate for the die-area
goal, after the widths above are made generic and a trial synthesis measures it.
