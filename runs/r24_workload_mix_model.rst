..  ---------------------------------------------------------------------------
..  r24_workload_mix_model.rst : cycle model at four and six lanes on other workloads
..  ---------------------------------------------------------------------------

==========================================================
R24, cycle model at four and six lanes on other workloads
==========================================================

The budget report runs twelve detections of the workload set at seed 1. R24 ran the
cycle models on commit ``7dc8fd9`` to find the source mix of that workload, and the
revision-2 cycle model on workloads with more four-source detections, to find whether
the four-lane figure holds beyond it. No RTL or layout was built.

Source mix of the budget workload
=================================

Both cycle models at four lanes (revision 1 with the Givens loop at 12, revision 2 at
14) return 2, 4, 1, 4, 4, 2, 3, 4, 4, 3, 2, 3 sources for the twelve detections: five
of them with four. The generator draws 2, 4, 1, 4, 4, 2, 3, 1, 4, 3, 2, 3 sources;
detection 7, drawn with one, returns four.

.. code-block:: text

   cd model && python3 -c "
   import sys; sys.path.insert(0, 'r2')
   import budget_r2, program_r2
   m, g = program_r2.run(budget_r2.workload(12, 1), 4, 14)
   print([len(x) for x in g])"

Workloads with more four-source detections
==========================================

Twelve detections from the generator functions of the workload set (separated sources,
noise drawn uniformly from 10 to 300 LSB), with four sources in detections 0, 1, 2, 4,
6, 7, 8 and 10, three in 3 and 9 and two in 5 and 11, the random generator seeded
[s, 5]. The figure is the budget report's mean over detections 2 to 12, Givens loop 14.

.. code-block:: text

   cd model && python3 - <<'PY'
   import sys; sys.path.insert(0, 'r2')
   import numpy as np, budget_r2, gen_cases, engine
   counts = [4, 4, 4, 3, 4, 2, 4, 4, 4, 3, 4, 2]
   for s in (1, 2, 3):
       rng = np.random.default_rng([s, 5])
       runs = []
       for i, c in enumerate(counts):
           src = gen_cases.separated_sources(rng, c)
           noise = float(rng.uniform(10.0, 300.0))
           runs.append(engine.Detection(gen_cases.synthesize(src, noise, rng), i))
       for lanes in (2, 4, 6):
           m, g, r = budget_r2.cycle_report(runs, lanes)
           print(s, lanes, round(r["mean"]), [len(x) for x in g])
   PY

====  =================  ================  ================  =========================
Seed  Two lanes          Four lanes        Six lanes         Sources returned
      (budget 10,800)    (budget 8,000)    (budget 7,067)
====  =================  ================  ================  =========================
1     10,045             9,127             9,164             3 4 4 3 4 3 4 4 4 3 4 2
2     9,423              8,478             8,506             4 4 4 3 4 2 3 4 4 3 3 2
3     9,404              8,477             8,509             4 4 4 3 3 2 4 4 3 3 3 2
====  =================  ================  ================  =========================

The sources returned are the same at two, four and six lanes. On the budget workload
the same model gives 9,026 at two lanes, 7,950 at four and 7,940 at six.

Decision
========

Four lanes meet 8,000 on the budget workload alone. On these workloads, drawn with
four sources in eight detections of twelve and returning four in five to seven of
them, they miss it by 477 to 1,127 cycles; the third has as many four-source results
as the budget workload, so the count of results alone does not set the figure.
*Riftia-DOA Specification*, section 7.3, now gives the budget workload's mix, and the
README, *Riftia-DOA Engine Revision 2*, section 7.3, and the pending row of the other
lane counts bind the four-lane figure to that workload (commit ``5de1597``). The block
is built at two lanes, which meet their budget on these workloads too, with 755 to
1,396 cycles to spare.
