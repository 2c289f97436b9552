..  ---------------------------------------------------------------------------
..  r3_r4_two_lanes.rst : synthesis and layout at two lanes
..  ---------------------------------------------------------------------------

=====================================
R3 and R4, two lanes (13:38 to 14:07)
=====================================

R3 synthesized the working tree of 13:38 with LANES = 2: 106,751 cells, 17,634
flip-flops and 16,690 um2, with the estimate meeting 952 ps by 19 ps. The
synthesized netlist was proved equivalent to its RTL in 75 s.

R4 took that netlist through layout in three passes. The floorplan gave a core of
209.09 x 129.06 um (die 213.41 x 133.38 um, 1.600:1) at an effective utilization
of 0.631, with 1,112 of 3,335 M7 tracks reserved and 568 lane registers fixed.

The following table gives the passes.

====  ==============================  ================  ================  =====================
Pass  Change                          Setup WNS, slow   Hold WNS, fast    Note
====  ==============================  ================  ================  =====================
1     lanes at the outer channels     +19.7 ps          +13.2 ps          routed netlist equal to the RTL; scan flush passes
2     lanes under the inner channels  positive          -4.9 ps           scan_in[7] to a rotation-unit scan pin
3     20 ps hold margin on ports      +23.9 ps          +12.5 ps          6,245 hold buffers
====  ==============================  ================  ================  =====================

In pass 2 the hold miss was a port path, whose budget counts from a reference
register with no common-clock credit, so the 15 ps seen at global route shrank after
extraction. A global hold margin of 25 ps cost 20,342 hold buffers and was stopped;
a margin on the port paths alone (20 ps, layout only) cost 6,245.

Pass 3 had 274 tracks of global-route overflow (at most 4 on an edge), 0 router
violations, 122,856 cells with 17.2% SLVT, 73.9% utilization, a clock skew of
38.2 ps with insertion from 289 to 327 ps, and every bank within -8.3 to +23.1 ps of
the register mean. It is the layout of the first whole sign-off run (S1).
