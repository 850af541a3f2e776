Top level, first placement
==========================

The top was floorplanned from the partition's frozen outline and placed with
the partition's own abstract and SS timing view, on the RTL and flow of
commit ``0b1c5c9``. The timing below is at SS with 5% OCV and 40 ps of setup
uncertainty, with an ideal clock.

==============================  ==========================
Item                            Figure
==============================  ==========================
Synthesis (partition as a box)  39,675 cells, SLVT 1.1%
Die                             293.058 x 332.370 um
Partition channels              8.08 to 8.12 um (limit 12)
South and north bands           10.26 and 6 um
Placed cells (with taps)        48,308, SLVT 4.5%
Worst setup slack, TNS          +131.9 ps, 0
Hold (ideal clock)              +3.6 ps
==============================  ==========================

Worst paths::

    scan_in_i[14] -> u_core7/scan_in_i                         +131.9 ps
    u_feeder.read_ptr_q[0] -> g_bank[13] SRAM pins             +134.8 ps
    u_xbar.g_core[4].u_fifo.head_target_q[13]
        -> g_bank[13].u_bank.u_sram/wd_in[29]                  +222.3 ps

The E2 to E3 path of the load path, from a request FIFO head to the SRAM
pins, arrives at 938 ps: about 370 ps through the arbiter, 200 ps of grant
buffering and the multiplexer into the pins. It is not the top's worst path,
so the review's concern about its 220 um of wire (finding R13) does not bind
at placement. Timing-driven global placement was tried and left off: it added
24% of area in buffers for about 16 ps.

The top's cell count is twice the estimate of 18,000 and within the limit of
54,000. The crossbar takes about 19,000 cells and the stream units about
11,000.
