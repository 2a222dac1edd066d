.. ------------------------------------------------------------------
.. qcab_top_gating_1.rst     SRAM clock gates and their clock branches
.. ------------------------------------------------------------------

=================================================
qcab_top_gating_1: SRAM clock gates at the top
=================================================

Each SRAM macro draws 2.69 pJ on each clock pin in every cycle, whether
it is accessed or not, and the sixteen macros' 24 clock pins took
89.9 mW of the top's 197 mW in release 1.1. Release 1.2 gates each
macro clock pin with its own enable: a clock gate of the kit in each
wrapper, enabled by the macro's chip, read or write enable, with
``scan_en`` as its test enable (specification, section 5.1). This is an
RTL change after freeze, reviewed as rows G1 to G4 of the design review.
The change was judged at the clock stage and at routing in the trials
below, all with release 1.1's floorplan and the partition of release 1.0.

1. Trials
=========

The first gate (ICGx1, the common wrapper's cell) cannot drive a macro
clock pin: 177 ps at SS and 357 ps of slew, and the ECO stage found the
24 gate-to-macro nets over their slew limit (review row G1). The gate
then became ICGx8DC in a wrapper of its own, about 65 ps at SS. The
trials that followed concern how the clock branches reach the gates,
because every SRAM branch now needs a tap about 40 ps higher in the tree
than release 1.1's buffer at the pins did. The following table gives the
clock stage of each trial on placement estimates: the mean CCLK register
arrival in the two tap passes and at the end, the PCLK registers, and the
SRAM clock pins against the mean (aimed at 25 to 75 ps early once
routed, which the aims place 2 to 15 ps later on estimates).

======  ==========================================  ======================  ============  ==============
Trial   Clock branches                              Register mean, ps       PCLK, ps      SRAM pins, ps
======  ==========================================  ======================  ============  ==============
1.1     release 1.1, no gates                       423.1, 448.9, 437.1     435.9-452.8   -22.4..-53.4
1       ICGx1, branch buffer at the pins            440.9, 502.4, 494.4     442.9-446.7   +50.5..-52.2
2       ICGx8DC, tap wire straight to the gates     440.8, 500.1, 488.7     442.9-446.7   -23.3..-53.6
3       as 2, one branch a tree net                 423.3, 449.6, 441.6     486.7-488.4   -10.1..-72.7
4       as 3, PCLK first, three settling rounds     423.3, 451.3, 442.1     456.5-458.2   -12.8..-64.6
5       SRAM branch buffer at its tap               423.3, 434.2, 426.2     474.0-475.6   -17.8..-59.6
6       as 5, PCLK buffer at its tap, 400 um        423.3, 433.4, 433.2     468.4-470.0   -29.8..-59.2
7       as 5, PCLK tap wire within 400 um           423.3, 482.5, 482.3     417.8-419.5   -50.2..-56.2
8       as 5, PCLK through a tap buffer and relay   423.3, 433.6, 433.3     447.0-448.7   -29.8..-59.1
======  ==========================================  ======================  ============  ==============

In trials 1 and 2 the branches hung long unbuffered wires on nets high in
the tree, and the registers under them came 60 ps later between the two
passes, which left PCLK 48 ps ahead of CCLK and the CCLK to PCLK paths
85 ps short at global routing. One branch a net (3) kept the mean but the
arrivals drifted up to 20 ps once the other branches loaded the nets
above their taps, and settling rounds (4) did not converge. With each
SRAM branch buffer moved to its tap, where the tree sees one buffer input
and the buffer drives the long wire (5), the mean moved as little as in
release 1.1 and every SRAM pair stayed within 3 ps of its pass. The PCLK
divider then lacked an early enough net within 200 um, since the tree's
root stood 280 um away. Tapping the root with the wire (7) put every
CCLK register 60 ps later again, and a buffer at the tap alone (6) was
too slow over 300 um. A buffer at the root and a relay midway (8) gave
PCLK 14.5 ps behind CCLK, inside 450 ps.

2. Gate connections
===================

The clock stage stops unless each gate's enable is its macro pin's own
enable and its test enable is ``scan_en``, traced through the buffers
of placement (review row G3). It was seen to fail on two faults planted
in trial 3's routed-placement database: the test enable of
``u_rob.u_rob_bank0_sram0``'s gate moved to its enable net, and its
enable moved to bank 1's, each stopping the stage::

    Error: cts.tcl, 186 cts: the gate of u_rob.u_rob_bank0_sram0.u_macro/clk does not take scan_en as its test enable
    Error: cts.tcl, 186 cts: the gate of u_rob.u_rob_bank0_sram0.u_macro/clk is not enabled by u_rob.u_rob_bank0_sram0.u_macro/ce_in

``make sram-gates`` checks the same in simulation: every macro clock
edge against its enable and ``scan_en``, in the locked bench's workload
and a random run, in a harness of the wrappers, and at the top with
``scan_en`` raised. Its twin ``make sram-gates-fault`` sees each planted
fault fail it.

3. Power
========

Sign-off's power check alone (``--only power``) on trial 3's routed top
gave the top's own power as 163.32 mW, against 197.08 mW in release 1.1
(runs ``qcab_top_area_1``), with the partitions counted at zero. The
following table gives its instances by group, which leave out about
32 mW that the check does not put on an instance, as in release 1.1.

=============================  ============  ===========
Group                          Release 1.1   Trial 3
=============================  ============  ===========
MBB regfiles                   59.65 mW      34.36 mW
ROB SRAMs                      30.24 mW      18.57 mW
Buffers, inverters, clock      43.38 mW      45.87 mW
tree and hold cells
Registers                      29.34 mW      28.95 mW
SRAM clock gates               -             0.35 mW
Other logic and clock gates    2.48 mW       3.22 mW
Top's own power                197.08 mW     163.32 mW
=============================  ============  ===========

With the four partitions at 20.89 mW each, the block comes to about
246.9 mW against the goal of 262 mW. The macros lost 36.96 mW, close to
the 38 mW that the power workload's enable duty predicted.

4. Not checked here
===================

The trials were judged at the clock stage; routed clocks, timing and the
sign-off figures of the chosen branches are in the record of release
1.2.
