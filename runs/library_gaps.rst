============
Library gaps
============

The flow's logs carry 28 lines of STA-1111 in every stage after synthesis, at every level, for
example::

   [WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R A -> Y
   timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2x2_ASAP7_75t_R.

The warning names seven cells: XOR2x1, XOR2x2, XOR2xp5, XNOR2x1, XNOR2x2, XNOR2xp5 (A and B to Y)
and HAxp5 (A and B to SN), all RVT.

Cause
-----

No arc is missing. The kit's fast RVT library of simple cells (declared as the 250407 release)
holds, for each of these cells, one unconditional arc in addition to the conditional arcs
(``when B``, ``when !B``) that every other library has. Its tables repeat one of the
conditional arcs, and no entry lies outside their range. The flow reads SS and FF in one session
(``define_corners slow fast``), where each FF cell is matched against its SS twin, and the
timer drops the extra arc at the fast corner with this warning. Read alone, none of the 45
libraries gives STA-1111. All 45 were compared group by group at SS, TT and FF in LVT, RVT
and SLVT, and no other difference was found.

Sign-off reads one corner a session. Its timing logs of the second full pass (both modes, SS,
TT and FF, every level) hold no STA-1111, and its FF arc list of the tracker names both edges of
both inputs of every XOR and XNOR cell in use::

   cell_arc XOR2x2_ASAP7_75t_R combinational A Y fall
   cell_arc XOR2x2_ASAP7_75t_R combinational A Y rise

A delay calculation on the tracker's final layout (instance ``_32114_``, XOR2x2 RVT, A to Y)
gives the same minimum delay at FF alone and at the flow's fast corner (27.27 ps falling, 23.77 ps
rising), so hold at FF is unchanged. The extra arc only adds pessimism to setup at FF, which is
not the binding corner.

Decision
--------

The design stays on these cells, and the set of cells that the flow may not use is unchanged.
Final netlists of the second full pass use 6,774 of them (XNOR2x2 and XOR2x2, RVT, banks counted
four times); the xp5 sizes and HAxp5 were already excluded. Moving them to other thresholds
would raise the SLVT share for no timing gain.

Not done: the warnings are not filtered from the flow's logs.
