.. ------------------------------------------------------------------
.. qcab_top_estimates_1.rst  Top route stage on estimates that foretell extraction
.. ------------------------------------------------------------------

====================================================================
qcab_top_estimates_1: the route stage's estimates and its hold cells
====================================================================

Release 1.2 (``signoff_run_4``) left 12,928 hold cells in the top, against
9,431 in release 1.1, and the route stage alone added 7,084 of them, 2,382
on paths across the partition boundary. Sign-off's FF timing showed those
paths 80 to 118 ps clear with three to five delay cells each
(``runs/release_1_2.rst``, section 3). This record traces why and gives
three layouts of the route stage that follow from it. All start from the
same clock-stage database: the top was built again at d617a41, whose
build inputs are those of 2c72444, and its partition DEF and GDS and the
top's ``6_cts`` DEF matched those of that build byte for byte.

1. The trace
============

One such path, ``u_port1/wline_data[326]`` to
``u_mbb.g_port[1].in_data[326]``, was timed at FF on the clock stage's
database with placement estimates, on the route stage's global routes,
and on the final layout with its extraction (``report_checks -path_delay
min -format full_clock_expanded``):

=========================================  ==========  ===========  ===========
Reading                                    Launch at   Capture at   Hold slack
                                           partition   register
                                           pin, ps     clock, ps    ps
=========================================  ==========  ===========  ===========
Clock stage, placement estimates           122.0       274.1        +12.3
Global routes, layer values (ss and ff)    130.8       329.6        -34.7
Global routes, layer values (ff alone)     --          --           -33.7
Final layout, extraction (4 hold cells)    117.1       269.8        +111.3
=========================================  ==========  ===========  ===========

The capture clock runs from the root through three tree levels, the MBB
port's clock gate and two more levels of its gated tree. On the global
routes it reads 56 ps later than on the final layout, while the launch
branch to the partition's pin, short and shallow, reads 14 ps later. The
corners loaded do not explain it (1 ps). Of the tree net
``clknet_2_2_0_cclk``, the global router put 131.7 um on M4, 112.9 on M5,
83.2 on M6 and 31.9 on M7 (359.7 um); the detailed router put 212.6 um
on M6 and 129.5 on M7 (343.5 um). The estimates on global routes were
made from the platform's layer resistance and capacitance alone: the flow
read no extraction rules for them, and priced the tree's trunks by the
layers that the global router chose. The one wire from
``clkbuf_2_2_0_cclk`` to ``clkbuf_3_5__f_cclk`` read 38.5 ps there, 23.1
ps on placement estimates and 21.3 ps once extracted.

With the extraction rules read before the estimates
(``estimate_as_extracted`` in ``tools/hooks.tcl``), the same global
routes read this path at +14.0 ps, the extracted final less its four hold
cells at about +11 ps, and the database had no end below 0 ps of hold at
FF, where the layer values had 637.

The placement estimates of the clock stage were compared likewise, on
the final layout of trial A below, end by end against its extraction:
hold at FF read 1.1 ps worse on average (5% of ends more than 7.5 ps
worse) with the layer values, and 0.0 ps (3.0 ps) with the rules; setup
at SS read 10.9 ps better on average with the layer values and 2.3 ps
worse with the rules. The clock stage's 5,844 hold cells are therefore
not padding of this kind, and that stage, whose branch taps are aimed on
its own estimates, was left as it is.

2. Trials
=========

Each trial ran the route stage and all after it (``make top``) on the
same clock-stage database, with 4 threads. Sign-off is ``signoff run
signoff/qcab_top.toml --only slack,electrical,power`` on that build (with
``goals`` too for A and B, which fails in such a run for want of the
area figure). The census is ``make buffer-census``, the hold cells
``make hold-share``.

- **Release** (``signoff_run_4``): global-route estimates from the layer
  values; every end padded to the full 8 ps margin.
- **A**: the route stage reads the extraction rules before estimating on
  the global routes; every end still padded to the full margin.
- **B**: as A, with only the ends that miss the margin padded, as the
  clock stage does.
- **C**: as B, with 10 ps more hold uncertainty on the 24 SRAM clock pins
  while the route stage repairs (section 3).

====================================  ===========  ===========  ===========  ===========
Figure                                Release      A            B            C
====================================  ===========  ===========  ===========  ===========
Hold cells added by the route stage   7,084        2,426        724          786
Hold cells in the top (hold-share)    12,928       8,270        6,568        6,630
Hold share of cell area               5.64%        3.70%        3.15%        3.18%
Repeaters (buffer-census)             62,356       57,696       55,994       56,056
Standard-cell area, um2               16,959.4     16,374.8     16,286.0     16,291.1
Cells (flow's final report)           106,977      102,317      100,615      100,677
Flow setup at SS, ps                  +3.0         +2.6         +4.6         +3.9
Flow hold at FF, ps                   +5.9         +4.6         +2.7         +4.7
Sign-off setup, func SS, ps           +2.7         +4.4         +7.2         +11.3
Sign-off hold, func SS, ps            +10.0        +25.2        +13.5        +11.5
Sign-off hold, func TT, ps            +7.8         +16.2        +10.6        +8.6
Sign-off hold, func FF, ps            +5.8         +1.2         -5.4         +5.6
Sign-off hold, shift FF, ps           +5.8         +1.2         -5.4         +5.6
Own power (sign-off), mW              159.27       157.39       157.40       157.39
====================================  ===========  ===========  ===========  ===========

3. The SRAM inputs
==================

B missed hold at FF by 5.4 ps at one end, ``u_rob.u_rob_bank0_sram2``'s
``wd_in[72]`` from ``u_rob.bank0_write_data[328]``, and sign-off's four
worst hold ends at FF were all SRAM inputs or MBB port registers (-5.4,
+3.8, +5.5, +5.8 ps). On the same layout the flow's timer read that
SRAM's ``ce_in`` path at +10.9 ps, and the difference lies in one arc:
the clock gate ``u_rob.u_rob_bank0_sram2.u_clock_gate.u_icg`` drives
25.2 fF of macro pin and wire, and sign-off reads its CLK to GCLK delay
as 113.3 ps where the flow reads 104.9 ps, with the same load and an
input slew within 0.2 ps. Release 1.2 hid this behind the route stage's
excess padding (+5.8 ps at FF on the same ends).

C gives the 24 macro clock pins 18 ps of hold uncertainty, the clock's
8 ps and 10 ps for that arc, while the route stage repairs, and takes it
off before the reports; the SDC and sign-off are unchanged.

4. Outcome
==========

C is carried into the release. Against release 1.2's layout it takes
6,298 hold cells and 6,300 repeaters out of the top and 668 um2 of
standard-cell area, and setup at SS widens from +2.7 to +11.3 ps. Shift
hold at FF narrows from +5.8 to +5.6 ps (the MBB port registers'
``line_data`` from ``u_port0``), and func hold at FF from +5.8 to +5.6
ps. Both targets stay missed: 56,056 repeaters against 50,000 and
16,291 um2 against 15,900. The clock windows, skew, IR drop and the rest
were not judged on these trials; the release run judges them.

A keeps the full-margin padding and reads +1.2 ps of hold at FF, so the
padding of every end was not what held the SRAM inputs; B without the
SRAM allowance misses. The 10 ps come from one arc measured on one
layout: where a later layout reads the gate's arc further apart, the
allowance is to be measured again, since sign-off alone shows it.


5. Sizing at the clock and route stages
=======================================

On C's layout the route stage's setup repair resized 10,258 instances
(5,473 up, 941 down, 3,844 in threshold voltage) for about 190 um2,
because before detailed routing the repair sizes all cells together,
most of them on paths that meet. Five trials followed from C's
clock-stage database (G from its placement), each through the final
step:

- **D**: the route stage's setup repair set to give slack beyond its
  target for area and power (a setting of the layout tool's repair): 12,056 instances resized, 8,260 of
  them up, 16,479.7 um2 and +1.7 ps of flow setup. Worse on both; not
  taken.
- **E**: the route stage's setup repair in steps of a few cells
  (``repair_setup_few_cells`` in ``tools/hooks.tcl``): 364 instances
  resized, 16,066.5 um2, flow setup +4.3 ps and hold at FF +4.4 ps.
- **F**: as E, and the clock stage's setup repair likewise: the clock
  stage resized 2 instances where it had resized 31,577, 16,031.1 um2
  after it (16,034.2 in C) and 16,049.4 um2 after the route stage,
  100,165 cells with 55,538 repeaters in the flow's count. Sign-off
  (``--only slack,electrical,power``): setup +6.3 ps at SS, hold
  +14.6 / +11.1 / +4.5 ps func SS / TT / FF, +4.5 ps shift FF, own power
  155.03 mW.
- **G**: as F, and placement's setup repair likewise: placement ended
  509 ps short of setup and the clock stage 561 ps short (14,016 um2).
  Stopped after the ECO stage; not taken.
- **H**: as E, with ``repair_timing -recover_power 100`` after the setup
  repair: it rebuilt 62 cones and gave 16,064.2 um2, no gain on E.
  Not taken.

F is carried into the release, since its sign-off reading was made. It
narrows hold at FF against C from +5.6 to +4.5 ps in both modes, and
against release 1.2 from +5.8 ps. The area target stays missed: the release run's sign-off reads
16,078 um2 against 15,900 (``signoff_run_5``).
