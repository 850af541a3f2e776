Scan-in register at the top
===========================

The top's equivalence and RTL checks of the clean-checkout run on ``f7dda62``
stayed open on 16 partition inputs and four arbiter registers::

    OPEN  equiv        5 of 6 items passed
            fail macros: 16 of 3272 macro inputs differ from the synthesised netlist: u_core7/scan_in_i[0], ...
    OPEN  rtl          4 of 6 items passed
            error registers: 4 of 10698 registers' next states are undecided, with differences elsewhere:
            u_xbar.g_bank[10].u_arbiter.lock_q, u_xbar.g_bank[15].u_arbiter.lock_q, ...

Cause
-----

The RTL drove each partition's ``scan_in_i`` straight from the top's
``scan_in_i[k]``, while the scan stitch put the chain's head flop and part of
a band of top flops ahead of the partition. The layout therefore gave the 16
partition scan inputs a function that the RTL did not have. The
``[[inserted]]`` table of the sign-off configuration covers ports whose
function the RTL lacks, not a macro pin that the RTL defines otherwise, so
the rows that had been listed as a fault of the command were a fault of the
design. The four ``lock_q`` registers stayed undecided only while those
inputs differed.

Fix
---

This is the one RTL change after the freeze, made because of the report
lines above. The top RTL gained a plain register ``scan_in_q[k]`` for each
chain, without reset, fed by ``scan_in_i[k]`` and driving scan input
*k* mod 2 of partition *k* / 2. The scan swap leaves these 16 registers as
plain flops, since their D input already is the chain. The stitch moves each
one, with the repeaters that placement put on its input, beside its pin on
the north edge, and links the top's own scan flops after the partition's
scan output: the band from its flop nearest that output, then the tail flop
beside ``scan_out_o[k]``. The ``[[inserted]]`` row now names
``scan_out_o*`` only. Review row R23 records the change.

Result
------

On the first layout with the change (top flow at four threads, then
``signoff run --only equiv,rtl,structure``)::

    PASS  structure    6 of 6 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 74 s
    FAIL  rtl          6 of 7 items passed, 99 s
            fail pending/registers: nothing fails under the pending row bct_cluster:rtl:registers: remove the row

Every register, the four ``lock_q`` among them, is now decided, and the
three pending rows (equiv:macros, rtl:macros, rtl:registers) were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``f7dda62``)
     - After
   * - Partition inputs that differ from the RTL
     - 16 of 3,272
     - 0
   * - Undecided registers
     - 4 of 10,698
     - 0
   * - Chain trace (``make cluster-scan-check``)
     - 16 of 16 chains
     - 16 of 16 chains, each entering through ``scan_in_q[k]``
   * - Scan shift simulation
     - 16 chains, no bit wrong
     - 16 chains of 2,628 to 2,630 flops, no bit wrong
