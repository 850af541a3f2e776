Design review
=============

The architecture plan was reviewed before design work, in a reading kept
apart from its writing. The review was given only the requirements and the
plan, worked concrete cases through the plan step by step, and kept only the
faults that such a case shows. Each fault below has its failing case, its severity,
the fix that the plan and this specification now carry, and the testbench run
or flow run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) and are described in the verification guide. The clock
changes of the power and area recovery (clock gates from synthesis, scan
chains regrouped by clock leaf, the planned lead of the bank SRAM clocks and
the removal of surplus hold cells in the ECO stage) were reviewed the same
way, given the requirements, the specification and the change: rows R24 to
R29. The floorplan change of release 1.2, which re-fits the partition
outline to 58% starting utilization and lets the top follow it, was
reviewed in the same way, given also the floorplan guide and the new
floorplans, through cases of pins across the channels, the IMEMs at the
new pitch, the bank array height, the strap pitch, the bumps and the
planned SRAM lead: rows R30 to R36. The split of the clock skew budgets
between the partition's tree and the top's in release 1.3 was reviewed in
the same way, given the requirements, the specification and the change,
through the configuration decoder's path to core 4, bank 9's merge
registers and SRAM at FF, a port register against the mean, a partition's
pin arrival against its timing view, the hold cells of a tighter tree and a
path between two partitions: rows R37 to R43. The status topology ECO of
release 1.4 was reviewed in the same way, given the requirements, the
specification, the interface guide and the ECO plan (run record *Status
topology ECO*), through a STATUS packet directly behind a TOPOLOGY packet, a
core's STATUS read in the cycle the ring changes, a reset in mid-packet with
a STATUS read in the first cycle after it, the new wire from the queue links
to the drain and the cluster registers at SS and FF, scan shift with the new
cells, and what the ``[frozen]`` table lets change: rows R44 to R50. That
ECO was not released. Release 1.5 lays the top out anew from the patched
RTL, so rows R44, R45, R48 and R49, which cover the ECO stage, hold for
1.4's candidate alone, and the bench rows still apply. Two faults that
verification found in release 1.3 are listed the same way, with the
change of release 1.5 that mends each: rows R51 and R52.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full rate the feeder writes four words a cycle. If kernels loaded
       them back, half of the eight issue slots a cycle would go to loads, and
       five complex MACs a cycle could not be reached.
     - serious
     - The feeder fills the next block of a circular region while the kernel
       computes on the previous one. Each queue has a stream reader that loads
       on the core's own port, so sample loads take no issue slots.
     - Throughput estimate of the reference model (Reference model and
       throughput estimate, section Throughput estimate); bench run
       ``workload``, which checks that ``smp_ready_o`` stays high through the
       window and prints ``FIGURE cmacs_per_cycle``.
   * - R2
     - ``lw x5,0(x10)``, then ``addi x5,x0,1``, then ``add x6,x5,x0``: the
       load returns after the addi and overwrites x5, and the add reads the
       memory word. A divide result fails the same way.
     - serious
     - The scoreboard also stalls an instruction whose destination waits for a
       load or divide result.
     - Bench run ``instructions`` (the sequence and its divide twin, with the
       architectural result checked).
   * - R3
     - ``lw x28,0(x10)`` while the next core's queue 0 is full: the response
       has no ready, so the word is dropped, and a later push overtakes it.
     - serious
     - An instruction whose destination is a queue register takes a slot of
       its core's outbound buffer at issue, and the buffer holds the link's
       credits.
     - Bench run ``queues`` (the next core's queue full, a push issued behind
       the load, order checked).
   * - R4
     - With registered ports at both ends a two-entry slice carries two words
       in three cycles, so a hop cannot carry one word a cycle.
     - serious
     - Every inbound queue and every top slice holds four entries, and
       ``qprev_*`` writes the queue entries directly.
     - Bench run ``queues`` (one word a cycle through every top hop in both
       topologies); the queue-chain protocol model (Protocol models).
   * - R5
     - A topology packet sent behind kernel A's data meets running cores, is
       rejected, and kernel B starts on the old ring. A program packet for a
       running core overwrites the word being fetched.
     - serious
     - The decoder holds topology packets until every core is halted and every
       slice is empty, and program and start packets until their cores are
       halted. The integration notes state the sender's rule.
     - Bench run ``held``.
   * - R6
     - With eight banks the feeder and the drain can hold every bank in every
       cycle, so a core load waits for the whole transfer.
     - minor
     - A core request that has waited eight cycles at its FIFO head wins over
       the streams.
     - The bank-pipeline protocol model at its smallest size; bench run
       ``banks`` (both streams at full rate while cores load, at 16 banks).
   * - R7
     - A halted core's clock gate is closed through reset, so its gated
       registers keep their power-up values.
     - serious
     - Every gate is open while its region is in reset, and each region stays
       in reset for at least two edges.
     - Bench run ``reset``; the gate-level runs of sign-off from random and
       all-ones starts.
   * - R8
     - With ``res_ready_i`` registered at its pin, ready = 1,1,0,1,1 loses
       beat 2 and sends beat 3 twice.
     - serious
     - ``res_ready_i`` acts in the cycle in which it arrives, on a two-entry
       output buffer at the pins.
     - Bench run ``streams`` (that pattern, then random ready; every beat
       exactly once and in order).
   * - R9
     - The cluster alone is reset after 11 beats of a 33-beat packet, and the
       decoder reads beat 12 as a header.
     - serious
     - Every header carries a sync word and a check field. After a reset or a
       rejected header the decoder discards beats until a valid header
       arrives.
     - Bench runs ``reset`` (reset in mid-packet) and ``malformed``.
   * - R10
     - A partition of 31,600 cells fills 70% of the first 82 x 72 um outline.
     - serious
     - The outline is set from the first synthesis with scan at 58%
       utilization, and the die follows from it.
     - Cell count of the first synthesis in runs/; the floorplan check in CI.
   * - R11
     - With the partition clocked 100 ps late, an E5 slice into an E6 register
       has about -72 ps of hold at FF, and an SRAM input driven through one
       multiplexer has -110 ps.
     - serious
     - Launch and capture registers of every single-hop boundary path, and
       each SRAM with its driving registers, lie within 25 ps at each corner,
       and the SRAMs hang on the register tree.
     - Flat timing across the hierarchy at FF, and the skew report per
       boundary (first full pass, after the clock trees are built).
   * - R12
     - The reset's first register 90 ps ahead of the stream registers meets a
       100 ps skew budget but fails the port-register window of sign-off.
     - minor
     - The top's port registers lie within 30 ps of their mean, and every scan
       chain begins and ends in a top register beside the north pins.
     - Sign-off's clocks check at the top, and the skew report (first full
       pass).
   * - R13
     - A request from a FIFO at one end of the spine travels about 220 um, not
       150 um, to the farthest SRAM.
     - minor
     - The FIFOs sit at the middle of the spine, and the plan states 220 um.
     - The E2 to E3 paths in the placed timing report of the top.
   * - R14
     - The sample pins start under core 0, so their port registers have no
       rows beside their pins.
     - serious
     - A band about 10 um high along the south edge, and one about 6 um high
       along the north edge.
     - The floorplan check in CI (pin order, bands, channel widths).
   * - R15
     - Found after the review, by the cycle model of the workload. With the
       feeder and the drain alternating on a clash, the feeder lost 44 bank
       cycles to the drain in the measured window. At full rate it cannot
       win them back, its backlog reached 13 beats and ``smp_ready_o`` fell.
     - serious
     - The feeder wins over the drain. The drain falls one group behind and
       does not clash again while both run. Starvation of the drain is not
       possible, because the feeder moves to the next bank group every beat.
       The feeder's buffer holds eight beats, so that a cycle lost to an aged
       core request is absorbed and won back at the next header.
     - Bench run ``workload`` (``smp_ready_o`` high through the window, drain
       active); bench run ``banks``.
   * - R16
     - Found while writing the core. A queue fed by its own stream reader
       promises all four entries to its inbound link after the topology
       write. On the plan's ring no word ever arrives on that link, so the
       reader never finds a free entry and the kernel stops.
     - serious
     - The topology packet can close a queue's inbound link. A closed queue
       issues no credits, and its reader uses all four entries.
     - Bench run ``workload`` (two reader-fed queues on core 0); bench run
       ``queues``.
   * - R17
     - Found by the bank-pipeline protocol model (counterexample B3). Cores
       whose requests have waited eight cycles beat the streams, so five
       cores doing back-to-back half-word stores to one bank can hold it
       against a stream beat for ever.
     - serious
     - A stream beat that has waited eight cycles for its lanes wins over
       every core.
     - Bench run ``banks`` (the B3 replay); the bank-pipeline model.
   * - R18
     - Found by the bench run ``queues``. The sender's link credits were
       taken at instruction issue and each end registered the credit twice,
       so the loop from a pop to the refilled entry was six to nine cycles
       and four entries carried at most 0.67 words per cycle.
     - serious
     - The receiver credits an entry in the cycle it is popped, the sender
       sends on a credit in the cycle it arrives, and a four-slot outbound
       buffer holds the link credits, so the hop loop is four cycles.
     - Bench run ``queues`` (24 back-to-back pops in 24 cycles through every
       hop); the run record Queue hop rate.
   * - R19
     - Found by a second reading of the plan. Core 0's stream reader fills
       its queue 0, whose link from core 7 already holds credits for every
       entry. If each pop returned a link credit, the sender would count
       eight credits for four entries, and a later kernel in which core 7
       sends to core 0 would overwrite words or hang.
     - serious
     - Already covered by the plan as built: a queue issues a credit only
       for an entry that is free and not yet promised, never for a pop, and
       a reader reserves an entry before each load and uses only entries that
       are neither promised nor reserved. A reader-fed queue is closed to its
       link, and a topology packet clears queue, reservations and credits
       together.
     - Bench run ``queues``, second part (a reader-fed queue opened to its
       link by the next topology, and an open queue fed by both).
   * - R20
     - Found by a second reading of the plan. Core 0 stores six results to
       one busy bank and then pushes a token to core 1, which loads the last
       result. The stores can wait about 40 cycles in core 0's request FIFO,
       the token arrives in a few, and core 1 reads old data. ``fence`` was a
       no-op and stores give no completion.
     - serious
     - ``fence`` waits in ID until the core's older stores have left their
       request FIFO (their credits are back). Programs put a fence between
       result stores and the queue word or DRAIN write of another core that
       announces them. The workload does so once a loop pass.
     - Bench run ``banks``, second part (six cores on the bank, token and
       DRAIN variants, sub-word stores); bench run ``workload``.
   * - R21
     - Found by a second reading of the plan. Core 2 halts with an error,
       core 1 waits for a credit from it and core 3 for a word, and neither
       halts. A topology packet then waits for all cores halted and all
       queues empty, which never happens, and only a reset frees the stream.
       Surplus words left by a kernel block it the same way.
     - serious
     - An error sends HALT to every core. Outbound words no longer hold
       ``sts_running_o`` high, and a topology packet waits only for halted
       cores. It then clears every queue, slice, outbound buffer and credit
       count at one edge, whatever they hold.
     - Bench run ``held``, second part (error with stalled neighbours,
       surplus words in queues, slices and outbound buffers, recovery by
       topology alone).
   * - R22
     - Found by a second reading of the plan. At full rate the feeder writes
       four words a cycle and the kernel reads 0.39 samples a cycle, so a
       circular sample region is overwritten before it is read, and a
       workload that loads its samples once shows one block, not sustained
       throughput. No handover between host and kernel was stated.
     - serious
     - Two sample buffers with a flag word each. The host writes a block
       into the buffer that no core reads and then sets its flag, the kernel
       waits for the flag before it reads the block, and the host reuses a
       buffer only after the last result beat of the block read from it.
       Filler DATA to beats that no core reads keeps the feeder at full rate.
     - Bench run ``workload`` (eight blocks, seven handovers,
       ``smp_ready_o`` high through the window); throughput estimate of the
       reference model.
   * - R23
     - Found by sign-off's equivalence and RTL checks of the top. The RTL
       drove each partition's scan input straight from ``scan_in_i[k]``,
       while the layout put the chain's head flop and part of a band ahead of
       it, so the layout contradicted the RTL at 16 partition inputs and
       those checks could not pass.
     - serious
     - A plain scan-in register ``scan_in_q[k]`` per chain in the top RTL,
       placed beside its pin, drives the partition's scan input. The top's own
       scan flops follow the partition's scan output, and each chain still
       begins and ends in a top register beside the north pins (R12).
     - Sign-off's equivalence and RTL checks of the top, the chain trace
       (``make cluster-scan-check``) and the scan shift simulation through
       all 16 chains.
   * - R24
     - A chain of two hold cells that both pass the ECO's removal test: the
       second is removed first and its input net is noted for rerouting,
       then removing the first destroys that net, and the reroute step stops
       on a destroyed net.
     - medium
     - The removal notes the driving pin by name and looks up the surviving
       net after all removals.
     - The top's ECO stage of the run *Power and area recovery*, which
       removes and reroutes hold cells in each of its three rounds.
   * - R25
     - The SRAM input's 50 ps hold binds at FF, where the tree's delays are
       0.58 of those at SS. A lead of 20 ps built on SS arrivals is about
       12 ps at FF, so the SRAM inputs still missed the hold margin and
       kept their hold cells, and the 25 ps budget about the planned arrival
       let an SRAM with almost no lead pass.
     - medium
     - The lead is stated at FF (20 ps) and at SS (35 ps), the tree stage
       places each bank SRAM on the SS figure, and the clock plan, the clock
       report and the own skew check use each corner's figure. Each bank
       SRAM has a copy of its group's clock gate on the free tree, which can
       reach the lead; the IMEMs are centred.
     - Own check ``make check-skew`` (SRAM rows at SS and FF); hold cells at
       SRAM inputs counted in the run record; sign-off hold at FF.
   * - R26
     - A port or partition signal that reaches a clock gate's enable pin:
       ``res_ready_i`` reaches four gates whose clock is about 55 ps ahead
       of the port registers' mean, and ``dsq_rsp_valid_i`` one gate 33 ps
       ahead of its registers. The skew check measures only register clock
       pins, so the port and boundary budgets do not see these ends.
     - medium
     - None in the tree. Such an end is a clock gating check, which sign-off
       times at both corners with the gate's own clock arrival, and these
       paths keep over 250 ps of setup slack. Listed as a known limit of the
       skew check.
     - Sign-off slack checks of both levels; the known limits of the
       release.
   * - R27
     - The specification said every gate is open in reset, right above the
       synthesis gates, of which 104 of 124 in the partition have no reset
       term and stay closed; and it named ``ICGx4`` where the layout resizes
       the gates.
     - low
     - The sentence is limited to the RTL gates, with the rule for synthesis
       gates beside it, and the cell is named as synthesis gives it.
     - Equivalence check of both levels (a gated register loads at the RTL's
       edges); specification, section Clocks, reset and test.
   * - R28
     - The lead's derivation cited a run without a record, and its 100 ps
       of SRAM input setup was 86 ps at the least in the build reviewed.
     - low
     - The run record *Power and area recovery* gives the figures; the
       specification quotes the least setup slack.
     - Run record *Power and area recovery*.
   * - R29
     - The IMEM fetch address is a single-hop path from a partition to an
       SRAM, so two budget rows apply to it, and only the SRAM row is
       checked.
     - low
     - The specification says that the SRAM's row governs.
     - Own check ``make check-skew`` (SRAM rows).
   * - R30
     - The clock tree stage sourced a new script (clock gate centring) that
       the stage's input list did not name, so an edit to it would not
       rebuild the tree, and the change under review did not hold the
       script.
     - high
     - The script was named among the stage's inputs. The centring at the
       tree stage was then withdrawn after two runs, because the routed
       arrivals did not follow it, and its work moved to the ECO stage's
       clock plan, whose script is among that stage's inputs.
     - Stage input lists in ``flow/bct_cluster.mk``; run record
       *Floorplan re-fit*.
   * - R31
     - The top's outline abstract, drawn before the partition flow has
       written its own, depended on the outline script and the RTL only.
       With its size now taken from the partition settings, an outline
       drawn at the old size would be kept.
     - medium
     - The outline abstract depends on the partition settings too.
     - ``flow/bct_cluster.mk``, rule for ``bct_complex_outline.lef``.
   * - R32
     - The floorplan stage's own derivation left out the taps and reported
       a core of 77.27 x 67.23 um and 57.5%, against the guide's 58.0%, and
       the settings said that the 2,724.9 um2 netlist held scan flops.
     - low
     - The floorplan stage estimates the taps (two end taps a row and one
       every twice the tap distance) and derives 77.598 x 67.50 um, the
       outline that the settings hold. The settings state the netlist's
       figures correctly.
     - ``outline.txt`` of the partition's floorplan stage; floorplan check
       item start_utilization (58.0%).
   * - R33
     - The guide gave the partition's east pins one every 0.23 um, where
       the abstract packs them in five groups on every second M4 track
       (0.096 um).
     - low
     - The guide says how the pins are packed.
     - Floorplan guide, section Die outline; floorplan check item pins.
   * - R34
     - The guide gave 9.2 um of rows under the whole south band, where the
       partitions' halos leave 7.0 um under the partition columns. Its table
       of the channels' cells counted the fetch channels beside the array
       twice, and the script that made it was not part of the change.
     - low
     - The guide gives both row heights. The table comes from
       ``scripts/channel_use.tcl``, with regions that do not overlap and
       sum to the rows and cells of the whole top.
     - Floorplan guide, section Centre strip.
   * - R35
     - The guide placed ``clk_i`` 19 um west of the die centre, which was
       the figure of release 1.1. It is 18 um on the new die.
     - low
     - Corrected.
     - Floorplan guide, section Clock plan; pin placement of the top's pins
       stage.
   * - R36
     - The guide said that the request FIFOs sit at the middle of the
       spine. The placer spreads each core's 63 head registers between its
       fetch channel and the spine, up to about 240 um of wire from the
       farthest bank pin, in release 1.1 as in 1.2.
     - low
     - The guide describes the placement as it is. The E2 to E3 path keeps
       about 100 ps of setup slack at placement.
     - Report ``3_2_detail_place_fifo_sram.txt`` of the top's placement;
       sign-off slack of the top.
   * - R37
     - The partition's boundary check counted the partition's own cell,
       which the timer returns among the cells at its ports, as a logic
       cell. It found 213 of the 1,001 boundary registers and none that
       drive an output, so core 1's outbound queue registers and core 2's
       inbound queue registers (a single-hop path of 24.9 ps at SS in
       release 1.2) were outside the partition's share.
     - high
     - The search for boundary registers passes over the level's own cell.
       The partition's tree stage and final stage count 1,001.
     - Partition clock report of the tree stage and the final stage; own
       check ``make check-skew`` (boundary rows).
   * - R38
     - On the first routed top of the change, the registers' clock came
       10 ps later on average than the tree stage had estimated (3.2 ps
       standard deviation, 5 to 21 ps at SS), and the partitions' clock pins
       only 2 to 5 ps later. The top's check passed at the tree stage and
       failed on the routed layout, and the specification quoted the
       estimate error of release 1.2's tree, not of this one.
     - high
     - The specification gives the estimate error measured on the tree of
       release 1.3. The ECO stage's clock plan works on the extracted
       arrivals and aims every SRAM and partition 2 ps inside its budget,
       with the partition's shares, and the final stage judges the routed
       layout.
     - Top clock report of the final stage; own check ``make check-skew``;
       run record *Clock tree budgets*.
   * - R39
     - The top's clock report and the tree stage's centring of the
       partitions took as a partition's neighbours every register in its
       fan-in and fan-out at any depth of logic, so the flow could stop on
       pairs that no budget counts (``u_cfg_decoder.quiet_q[2]`` against
       core 7, through 13 gates).
     - medium
     - Both take the registers at the far end of single-hop paths, found
       by the same search as the partition's check, to the rule of the flat
       skew check.
     - Top clock report of the tree stage and the final stage.
   * - R40
     - The partition's global routing stage ran the clock report without
       naming it among its inputs, and stopped on a share that the
       specification judges at the tree and final stages only.
     - low
     - The report is an input of every routing stage of the partition and
       stops the flow only at the tree stage and the final stage.
     - Partition routing stages' input lists.
   * - R41
     - The ECO stage's clock plan prices no pair between two partitions,
       so a move of a partition's clock against the top's registers can
       widen a partition-to-partition path unseen.
     - low
     - Not changed. The top's clock report judges these pairs at the tree
       stage and the final stage, and the flat skew check measures them.
     - Top clock report; own check ``make check-skew``.
   * - R42
     - The partition took its view offset against the middle of its
       registers' derated arrivals, where the timing view gives the range
       of the latency without derates, 0.85 ps apart at FF.
     - low
     - The report takes the view's range as the view does, from the clock
       latency with the derates unset.
     - Partition clock report.
   * - R43
     - The tree stage's centring of the SRAM clocks took only registers as
       an SRAM's drivers, so the IMEM fetch address, launched from a
       partition, was left out, and that pair was the top's worst SRAM
       figure on the routed layout (26.7 ps at SS).
     - low
     - A partition driver counts with its registers' modelled arrival, less
       and plus the partition's shares.
     - Top clock report (SRAM figure); own check ``make check-skew`` (SRAM
       rows).
   * - R44
     - The ECO aimed each new cell at the centre of every pin on its nets, so
       the ring selection net's twelve loads near the queue links pulled the
       skid entries' AO32 gates to y = 175 to 184 um, 110 um from their
       registers. The select nets that they read, base nets that the repair
       may not buffer, grew from 26 to 41 um to 115 to 151 um, the slew at
       ``_45553_/Y`` rose from 60.8 to 222.6 ps, and 1,260 base endpoints lost
       setup slack (868 by more than 10 ps), unseen by the stage's check of
       the five new endpoints.
     - medium
     - A new cell is aimed at the driver of each base net that it reads and
       at its loads; a base net whose new loads lie more than 20 um from its
       driver gets a buffer of its own beside the driver, so the long wire is
       a new net that the repair buffers. The stage reports the slack
       through every base net that the cones read before and after, and
       stops on a miss.
     - ECO stage log (``eco: base net``); sign-off slack of the ECO'd top.
   * - R45
     - The six swept gates left six gaps in their rows with no filler, which
       the base never has, and two base fillers moved 0.324 um during the
       repair of the new nets, where the plan says that no other cell moves.
       The ``[frozen]`` placement check does not count fillers.
     - medium
     - Every base cell is locked while the new nets are repaired, the sites
       of the swept gates are filled again, and the stage stops if any base
       cell, filler included, moved or changed its master.
     - ECO stage log (``eco: no base cell moved``); sign-off DRC of the
       ECO'd top.
   * - R46
     - A STATUS packet sent ahead of a TOPOLOGY packet while the drain still
       serves earlier descriptors samples when the drain reserves room for
       it, after the TOPOLOGY packet has acted, so it reports the new ring.
       The bench and the model expect the beat in stream order and fail on
       bit 16, and on the accepted count, which already differs in 1.3.
     - medium
     - The specification (Decoder) and the interface guide state the case;
       the RTL keeps its sampling point. The bench and the model keep the
       stream order and leave the stream idle until a STATUS beat arrives,
       as the model's guide says.
     - Not covered by a bench run; listed under the verification guide's
       known limits.
   * - R47
     - The specification counted the ring change from the TOPOLOGY payload
       without saying whose take of it, and gave three edges from the
       STATUS header to the drain's reservation where there are two (the
       descriptor is registered at the edge that takes the header).
     - low
     - The rule counts from the decoder's take of the payload (the sample
       port takes it two edges earlier) and names each edge.
     - Bench run ``queues`` (STATUS directly behind TOPOLOGY both ways).
   * - R48
     - The ``cells_added`` goal of 30 did not follow from its own numbers
       and counted buffers on base nets that the stage can never add.
     - low
     - The goal is derived again from the cone (11 gates), one buffer for
       each base net read (19) and the repair buffers of the new nets over
       60 um (6): 36.
     - Sign-off goals of the ECO's configuration.
   * - R49
     - The stage's record said 47 nets were rerouted, where the DEFs show
       231 base nets with changed wiring.
     - low
     - The record gives both: the nets whose wires the stage destroyed, and
       sign-off's ``nets_rerouted``, which also counts the neighbours that
       the detailed router ripped up and laid again. No clock or scan net is
       among them.
     - Sign-off ``frozen`` figures (``nets_rerouted``); run record *Status
       topology ECO*.
   * - R50
     - The patched bench checked no rejected TOPOLOGY header with argument
       bit 0 set, no argument bits 15:1, no reset between the decoder's take
       of the payload and the ring change, and no two-ring STATUS beat held
       at the result port through a reset.
     - low
     - The bench gains these cases (verification guide, section Release 1.4
       bench).
     - Bench runs ``malformed`` and ``reset``.
   * - R51
     - A host queues the next kernel's START (mask {c}, word 128) directly
       behind the START of core *c* (word 0), whose program fails after 0
       to 11 instructions. The decoder saw the error in cycle *t*, set the
       HALT pending at edge *t* + 1, and in cycle *t* + 1 the held START's
       condition held, so the START went out ahead of the HALT, which then
       halted the new program without an error. No marker was stored and
       STATUS showed no error, in 24 of 24 rounds.
     - high
     - START also waits while an error's HALT is pending or an error is
       seen in the same cycle (specification, Decoder and Cores; patch
       ``patches/start_behind_error.patch``).
     - Bench run ``held``, third part (24 rounds); ``make
       check-bench-unmended`` sees it fail on the frozen decoder.
   * - R52
     - The partition's constraints used its share of a boundary path (590
       ps in func, 4,960 ps in shift) as the external delay of every port,
       which left 620 ps to the partition's own side. On a direct link
       between two partitions two such sides and the wire need 1,240 ps
       against 1,185 ps, so a partition could pass its own sign-off and
       fail only at the top.
     - medium
     - The external delay is the period less the uncertainty less the
       share (620 and 5,000 ps), which holds each side to its share; the
       sign-off configuration's port entries match.
     - Partition sign-off (port budgets, slack) on the layout of release
       1.5; top sign-off and ``make check-flat-timing`` on the real paths.
