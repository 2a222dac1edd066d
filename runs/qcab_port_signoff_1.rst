.. ------------------------------------------------------------------
.. qcab_port_signoff_1.rst   First whole sign-off run of the partition
.. ------------------------------------------------------------------

===============================================
qcab_port_signoff_1: whole sign-off, partition
===============================================

The sign-off command ran whole on the partition built by the clean-checkout
CI run ci_trial_2 (commit ae9b3c2), on eight cores. Every check that had
finished when this record was written passed except two, listed below and in
signoff/pending.

====================  =========  ==========================================
Check                 Result     Items
====================  =========  ==========================================
lock, design          pass       2, 14
bench, coverage       pass       16, 3
mutants               pass       2
gatesim               pass       24
size, structure       pass       2, 7
equiv, rtl            pass       5, 5
placement, routing    pass       4, 5
grid, parasitics      pass       7, 3
electrical, corners   pass       13, 11
clocks                pass       13
sdc, constrained      pass       23, 19
exceptions            pass       3
drc, lvs              pass       3, 7
slack                 open       35 of 36
crossings             fail       7 of 9
====================  =========  ==========================================

The slack item is the one already listed, shift-mode output hold at FF::

    fail output_hold/shift/FF: -0.000446 ns (at least 0), u_link_tx.link_tx_data[34]$_DFF_P_/QN to link_tx_data[34]; 5 of 816 endpoints miss

The crossings check found two faults that the earlier subset did not run::

    fail synchroniser/u_credit_*.src_gray*: u_credit_hdr.src_gray[7] to u_credit_hdr.u_count_sync.stage_meta[7]: stage 1 of 2 (u_credit_hdr.u_count_sync.stage_meta[7]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_0, u_credit_hdr.u_count_sync.stage_out[7]
    fail static/scan_in: scan_in: matches no crossing that an earlier entry has not taken

The first is a fault of the scan stitching: chain 3's CCLK segment ends on
the first stage of a credit synchronizer, whose output then feeds the
lockup latch as well as the second stage. The stitcher must end no segment
on a synchronizer's first stage. The second is a fault of the crossing
list: once the chains are stitched, the functional SDC times ``scan_in``
as a synchronous input, so the static entry for it takes nothing. Both are
open; the power, drop, rebuilt, levels, goals and record checks had not
finished when the run was recorded.
