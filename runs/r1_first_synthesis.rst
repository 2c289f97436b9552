..  ---------------------------------------------------------------------------
..  r1_first_synthesis.rst : first synthesis at four lanes
..  ---------------------------------------------------------------------------

=========================================
R1, first synthesis at four lanes (12:35)
=========================================

The complete RTL of the working tree at 12:35, with LANES = 4, was synthesized flat
at the slow corner with LVT and SLVT cells and a 952 ps clock. The synthesis estimate
met the clock by 13 ps, on the path from ``u_result_queue.port_word`` to ``res_data``.

=================================  ==========
Figure                             Value
=================================  ==========
Cells                              144,637
Flip-flops                         21,666
Cell and register-file area        21,897 um2
=================================  ==========

A second synthesis that kept the hierarchy (149,546 cells in all) gave the split.
The rotation unit was far over its planned 10,000 cells.

================================================  =======
Unit                                              Cells
================================================  =======
Givens datapath (``riftia_givens``)               29,757
Rotation unit registers and control               22,071
Loader                                            12,132
Scalar pipeline                                   5,677
Lane control                                      5,671
Sequencer                                         5,494
One lane (lane, complex multiplier, normaliser)   11,200
Bank array                                        4,303
================================================  =======

Decision. The design was 1.8 times the planned 80,000 placed instances and over the
about 110,000 synthesized cells that one sign-off run fits on this machine. LANES was
set to 2, the lowest value of its range and the nearest to 80,000, and the Givens
datapath was rebuilt around one shared multiplier (27.8k to 14.7k cells by the unit's
own synthesis), with the rotation-to-rotation loop at 14 cycles. Unused instruction
set features were removed. R3 gives the result.
