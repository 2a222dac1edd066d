.. ------------------------------------------------------------------
.. qcab_top_area_1.rst       Repeater, area and power trials of the top
.. ------------------------------------------------------------------

=====================================================
qcab_top_area_1: repeaters, area and power of the top
=====================================================

Release 1.0 (commit f0d88ef) carries 66,908 buffers, inverters and delay
cells among 111,606 placed cells of the top, 16,986 um2 of standard cells
and 279.7 mW at sign-off. Release 1.1 aims at 50,000 repeaters, 15,900 um2
and 262 mW. This record gives the diagnosis, each trial that decided
something, failed ones too, and the settings that went into release 1.1.

1. Diagnosis
============

The census of the release 1.0 build (``make buffer-census``) and the
worst paths of its final database were read before the first trial.

* Timing-driven global placement buffers the netlist itself and put
  34,572 repeaters into the placed top, 12,531 of them on ROB lines. Its
  estimate is the platform's signal wire value, 32.3 ohm/um, which is
  that of M3. Nets of 30 to 100 um in the routed top lie on M6 (30%), M4
  (27%), M2 (17%), M5 (12%) and M7 (6%), which averages about 23 ohm/um,
  and nets over 100 um lie on M6 and M7 at about 12 ohm/um.
* The ROB centre register stood at x = 351 um (median), next to bank 1's
  read registers at 478 um, and bank 0's read registers stand at 63 um.
  ``u_rob.bank0_held_data[94]`` reached ``centre_data[94]`` over 288 um
  through eleven BUFx2 and BUFx3 of 34 to 62 ps each, 530 ps of data path
  for 20.8 ps of slack, while the centre to side stage had 138 ps in hand.
* Electrical repair on the global routes ran on every net as soon as one
  net broke a limit. In the first trial without placement buffering, one
  slew violation let it insert 48,710 buffers into 45,152 nets (long
  wires and nets into the partitions and SRAMs).
* The power that sign-off gives the top is its own 196.1 mW plus the four
  partitions' 4 x 20.9 mW. Of the top's own power, sign-off's instance
  table gives 59.6 mW to the eight MBB regfiles and 30.2 mW to the eight
  ROB SRAMs, whose Liberty puts 1.345 pJ on each edge of their clock pins
  whatever the enables do, then 32.2 mW to buffers and inverters, 26.9 mW
  to registers and 11.4 mW to the clock trees.
* Of the 14,557 inverters behind registers' QN, none can go while the
  registers keep their names: synthesis keeps each register's polarity
  under its name-keeping policy whatever the polarity option says, and the
  policy that frees it renames registers. On the partition the option
  gave a byte-identical netlist, and the free policy saved 70 cells
  (0.02% of area).

2. Trials
=========

Every trial ran the top from its floorplan to the final database on the
release 1.0 partition, with 4 threads and the router's 4. The following
table gives the repeaters after placement, after the clock stage and in
the final database, the standard-cell area and the flow's final timing
(setup at SS, hold at SS and FF, extracted wires).

=====  ===============================================  ======  ======  ======  ======  ======  =====  =====
Trial  Change against release 1.0                       Placed  Clock   Final   um2     Setup   Hold   Hold
                                                                                        SS ps   SS ps  FF ps
=====  ===============================================  ======  ======  ======  ======  ======  =====  =====
-      release 1.0 build                                64,069  62,919  66,908  16,986  +2.4    +12.6  +2.5
1      signal estimate from M4 and M5                   60,128  65,111  70,182  17,245  +3.5    +14.3  +4.6
2      1, and the ROB centre register midway            60,975  61,645  67,809  17,242  -2.5    +17.9  +1.4
3      2, and no buffering inside global placement      48,479  56,297  -       -       -       -      -
4      3 without 1, repair on global routes by net      54,221  60,237  63,937  16,379  -12.1   +23.1  -5.1
5      3, repair on global routes by net                48,479  56,297  62,280  16,938  +4.4    +14.8  +0.6
6      5, a fifth of each limit in hand at placement    48,595  54,779  59,440  16,758  +4.5    +14.8  +2.2
7      6 without 1                                      52,027  58,060  65,821  17,001  +0.1    +11.9  +5.8
8      6 with three tenths in hand                      49,672  56,043  62,812  16,587  -13.9   +12.1  -19.0
9      6 with a fifth in hand at the clock stage too    -       54,742  -       -       -       -      -
10     6, and the nets within a fifth of the slew       48,595  54,779  59,332  16,523  +3.1    +14.8  -2.0
       limit on global routes repaired
11     6, and the nets that break a limit on the        48,595  54,779  59,462  16,760  +4.4    +14.8  +2.2
       extracted wires repaired in the ECO stage
=====  ===============================================  ======  ======  ======  ======  ======  =====  =====

Trial 3 was stopped in detailed routing after its route stage had added
48,710 buffers. Trial 9 was stopped after its routed hold read -7.8 ps at
FF. Two more trials decided nothing: power recovery after setup repair at
the clock stage changed 94 repeaters and 18 um2, and a lower area price of
setup repair at placement (5 in place of 20) changed 26 repeaters after
placement, and its run was not completed because a second run wrote into
its build folder.

The wire estimate (trial 1) moved the buffering from placement to the
clock and route stages as long as timing-driven placement buffered by
itself, and helped once that was off (trials 5 and 6 against 4 and 7).
The centre register alone cost setup (trial 2), but with the buffers of
placement gone the path from bank 0's read register to the centre
register met with 213.6 ps in hand through two buffers. Without buffering
in placement, the routed top broke its slew limits on many pins and hold
at FF grew (trials 4 and 5). Keeping a fifth of each limit at placement
removed most of that (trial 6), three tenths broke timing again (trial 8).

Sign-off on the trial 6 database (``--only slack,electrical``) met setup
by 8.9 ps and hold by 2.3 ps, and failed the slew limit on three pins, each
the far end of a ROB line of about 160 um from a BUFx4 to the centre
register's select (``remap292909/A1`` at 364.7 ps against 320 ps). Global
routing had read those nets under the limit. Trial 10 repaired every net
that global routing read within a fifth of the 320 ps limit (10 nets, 76
buffers). The routes that followed moved enough to leave a mesh output
2.0 ps short of hold at FF in the window stage's one-corner reading, so
trial 10 was not taken. Trial 11 keeps trial 6 up to routing and repairs,
in the ECO stage, only the nets whose extracted wires break a slew or load
limit, with every other net held by dont_touch, and routes them again. It
found six pins over the limit on six nets, resized 9 cells and inserted 21
buffers in 8 nets, routed them with no violation and left no pin over a
limit. Release 1.1 is trial 11.

3. Power
========

Sign-off's power check alone (``--only power``) gave the top's own power
as follows, with the partitions counted at zero.

=====================  =========  ========
Group                  1.0 build  Trial 6
=====================  =========  ========
MBB regfiles           59.63 mW   59.65 mW
ROB SRAMs              30.24 mW   30.24 mW
Buffers and inverters  32.16 mW   29.31 mW
Registers              26.89 mW   29.34 mW
Clock trees and gates  11.41 mW   11.71 mW
Hold cells             1.67 mW    2.36 mW
Other logic            2.12 mW    2.48 mW
Top's own power        196.12 mW  197.08 mW
=====================  =========  ========

The repeaters that went drew little power, and the registers' internal
power rose with their input slews, so a layout change of this kind cannot
reach 262 mW. The SRAM clock pins take 89.9 mW whether a macro is accessed
or not. Gating each macro's clock with its own enable is the change that
can, and it is an RTL and clock-plan change that this release does not
make.

The activity that sign-off's power check simulated gives the duty of the
enables, which bounds what such gating saves. The table gives it with the
clock-pin power that would remain, before the clock gates' own power.

==================  =================  ===========  ===========
Macros              Enable high        Now          Gated
==================  =================  ===========  ===========
MBB regfiles        read 56.5%,        59.6 mW      33.7 mW
                    write 56.5%
ROB bank 0 SRAMs    70.6%              15.1 mW      10.7 mW
ROB bank 1 SRAMs    49.1%              15.1 mW      7.4 mW
Total                                  89.9 mW      51.8 mW
==================  =================  ===========  ===========

About 38 mW would go, which puts the top near 243 mW with the partitions
as they are.

4. Failed and not checked
=========================

Every trial used one placement seed. The power figures come from
``--only power`` runs, which leave the partitions out. Trials 3, 9 and the
lower area price did not reach a final database. The QN inverter trial
ran on the partition only.
