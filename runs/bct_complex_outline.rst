Partition outline from the first synthesis
==========================================

The plan sized the partition at 82 by 72 um from an estimate of 26,000 cells,
and its review (finding R10) showed that 31,600 cells would fill 70% of that
outline. The outline was therefore taken from the first synthesis of the
partition with scan flops, at 58% utilization.

The first synthesis ran on the partition RTL of commit ``ba4a400`` with the
flow of commit ``557fb97`` (SS corner, LVT first, SLVT allowed up to 25%):

::

    synthesis: bct_complex 21,459 cells, 3,895 registers, 3,046.8 um2

==============================  =====================  ================
Item                            Plan                   First synthesis
==============================  =====================  ================
Cells                           26,000                 21,459
Cell area                       3,400 um2              3,047 um2
Cell area with scan and taps    --                     3,386 um2
Core                            82 x 72 um             81.27 x 70.74 um
Die                             --                     83.43 x 72.90 um
Width over height               1.14                   1.15
Utilization at the floorplan    58%                    58.9%
==============================  =====================  ================

The count is 17% under the estimate. Nothing is missing from the partition:
the register file, the four inbound queues and their outbound buffers hold
3,900 of its flops, and the multipliers and the divider are smaller than the
estimate assumed. The outline stays frozen at this size, and the floorplan
check holds later stages to a starting utilization of 55% to 61%.
