===========================
Rushlight-CTB design review
===========================

The plan was reviewed before any design work by a reading that worked
concrete cases through it and reported only faults it could show. A second
reading of the revised plan found six more cases (P1 to P6), and the
protocol models found two (M1 and M2). Each fault below was fixed in the plan,
and the specification contains the fix. The test or
run named for each is the one that closes it. A row is closed only when that
test or run exists and passes.

The status comes from sign-off's bench on commit 5aac471 (all twelve runs
passing), ``make model``, ``make tracker-sizes`` and the layout and sign-off
runs named in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A sender that idles one cycle in sixteen gives 4.06 core cycles per
       line, and a sender paced by its own asynchronous clock overflows the
       8-deep FIFO within tens of microseconds at a 100 ppm offset.
     - High
     - The accelerator paces itself to ``tx_fclk``, at most one frame per
       four cycles. The receive path never stalls, and an overflow starts a
       link reset.
     - workload (read figure), lane_errors (over-rate sender)
     - Closed. With 32 entries the read figure was 4.121; 33 entries give
       4.000
   * - R2
     - Two merged sector writes share one DBID, and their interleaved data
       flits can swap sectors. Joined reads' CompAcks collide the same way.
     - High
     - The DBID is the entry index with the sector bit.
     - races (reverse interleaved merged writes), message model
     - Closed
   * - R3
     - A ReadUnique joins an outstanding shared READ, so the CPU holds the
       sector unique while the bridge is only a sharer upstream.
     - High
     - A read joins only if the outstanding READ grants what it needs.
     - races, message model
     - Closed
   * - R4
     - With every line holding a CPU write, dirty snoop data finds no line and
       blocks the write data behind it. The merged snoop response also sent an
       invalid sector's stale bytes.
     - High
     - A two-line snoop data buffer, held before the sector snoops when dirty
       data is possible. The response carries a sector mask.
     - dirty_full, snoop (sector mask), pipeline model
     - Closed
   * - R5
     - A snoop to a victim under eviction misses both CAM and directory and is
       answered as not held, and the CPU's dirty data later overwrites newer
       data upstream.
     - High
     - An eight-entry eviction table keeps each victim in the match CAM until
       its back-invalidation completes.
     - evict, pipeline model
     - Closed
   * - R6
     - An uncorrectable header drops the link with no realignment and no
       resend, so every outstanding read and snoop hangs. A core reset alone
       lets old data for an entry land in its successor.
     - High
     - The link reset is a handshake with replay of unanswered reads and
       snoops and restated credits. ``core_rst_n`` also resets the CHI partner
       and the accelerator's state for the bridge.
     - reset_link, lane_errors, reset_core, message model
     - Closed
   * - R7
     - With ``rx_fclk`` stopped, the FIFO's read half leaves reset while the
       write half has not, and reads a stale pointer that jumps when the clock
       returns.
     - Medium
     - The lane reset is a handshake across the FIFO, and the read half waits
       for the write half's reset-done flag.
     - reset_link (lane with ``rx_fclk`` stopped, then restarted)
     - Closed
   * - R8
     - Read, compare and write in separate cycles hold a bank three cycles,
       75% of capacity at full rate, and one in-order queue stalls every bank
       behind a busy one.
     - Medium
     - Compare on the SRAM output and write on the next edge, two cycles per
       operation, with a queue per bank.
     - workload (mixed phase), placed timing of the SRAM-to-compare path
     - Closed
   * - R9
     - Hold buffers on 1,688 SRAM inputs, port buffers and clock trees were
       missing from the size and the channels.
     - Medium
     - Synthesized and placed cell estimates kept apart, channels of 10 um
       and 7 um, SRAM clocks on the register tree.
     - First synthesis and placement cell counts, placed hold and
       utilization reports
     - Closed
   * - R10
     - With more than 32 entries, entry 35 addresses line-buffer words that
       wrap onto line 3.
     - Medium
     - Lines come from a free list of 32, apart from the entries.
     - Elaboration and short simulation at 24 and 48 entries
     - Closed
   * - R11
     - A slot spans two beats, so the snoop path reached exactly the 7-cycle
       limit.
     - Low
     - Kind, bank and set travel in the slot's first beat and start the
       directory read early, giving 6 cycles, or 7 when the completing beat
       leaves its lane FIFO a cycle late (row T4).
     - snoop (latency figure, 7 or less)
     - Closed
   * - P1
     - A dirty victim left the match CAM before its data went upstream, so a
       later snoop or read of that line could overtake the WRITE.
     - High
     - A dirty victim stays in the CAM until its WRITE is launched, and the
       accelerator returns write credits without waiting for snoop
       responses.
     - evict, races, message model
     - Closed
   * - P2
     - The directory could evict a line whose read was still in flight, and
       the CPU then held a copy that the directory did not know of.
     - High
     - A way with a live tracker entry is never a victim. An entry closes its
       set from its allocation until its first directory answer and pins its
       way from then on (row T3). With all four ways pinned, or no invalid
       way in a set held by an unanswered entry, the allocation retries from
       outside the bank queue.
     - evict (all ways pinned, victims of live entries), pipeline model (on
       the rule before release 1.4, row W7)
     - Closed
   * - P3
     - After a link reset the accelerator replayed reads and snoops that were
       still being served, and each was answered twice.
     - High
     - The accelerator cancels unanswered reads at the link reset and serves
       only the replays. The bridge keeps live snoops, matches each replay by
       snoop ID and holds the response until the replay arrives.
     - reset_link, message model
     - Closed
   * - P4
     - A one-sector write, or a shared read, could drop the bridge's
       ownership of a line whose other sector the CPU held dirty.
     - High
     - A line write leaves ownership unchanged and only a snoop removes it.
       ReadShared goes upstream unique when the other sector is U.
     - races, message model
     - Closed
   * - P5
     - A snoop meeting an outstanding read had no defined outcome. Waiting
       for the read deadlocks when the accelerator holds the data for the
       snoop, and passing always lets the snoop overtake data the CPU has.
     - High
     - The snoop passes a read entry whose data has not arrived. Otherwise it
       waits for the CompAck of each served sector, and no sector joins
       while it waits.
     - races, snoop, message model, pipeline model
     - Closed
   * - P6
     - An uncorrectable error on a transmit lane lost the frame's data with
       no report.
     - High
     - The accelerator sends LINK_ERROR, the bridge sets a fatal status bit
       and takes no new requests until ``core_rst_n``.
     - link_error, message model
     - Closed
   * - M1
     - The CPU's WriteBackFull is accepted while an upstream snoop to its line
       is out to the CPU. The CPU gets CompDBIDResp first, sends its dirty
       data and answers the snoop with no data, and the bridge answers the
       snoop before the WRITE, so the accelerator reads old data. When the
       directory dropped the sector at the grant instead, the bridge reported
       no copy while the CPU still held one.
     - High
     - WriteBackFull and WriteNoSnpFull wait while an upstream snoop to their
       line is live, until its response is sent. A sector leaves the
       directory when its CopyBackWrData arrives.
     - races, message model
     - Closed
   * - M2
     - A snoop finds no CAM match and queues its lookup behind an allocation
       that evicts its line. The lookup then misses and the snoop is answered
       as not held while the CPU still holds the victim.
     - High
     - A snoop whose lookup misses is matched against the eviction table
       again and waits for the eviction.
     - evict, pipeline model
     - Closed


Findings on the landed design
=============================

A reading of the landed design after the first full sign-off pass (runs
signoff-3 and signoff-4) found seven faults in the deliverables and checks,
not in the function. The testbench work that followed found an eighth, in the
documents, and the first release run found a ninth, in the RTL (F9). A rerun of release 1.0 on
another machine of the same kind found a tenth, in the sign-off configuration and the constraints
(F10). A row is closed when the named test or run exists and passes; the runs are in the run
records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Fault
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The hand-off constraints sourced the sign-off installation's SDC
       helper, so an integrator could not read them.
     - High
     - ``make handoff`` writes stand-alone constraints for each mode at SS
       and FF, with port budgets resolved to delays on the routed block,
       timed against the project's constraints endpoint by endpoint and read
       back from the hand-off views alone.
     - ``make handoff``, ``make check-handoff-cases``
     - Closed
   * - F2
     - Make targets and a run record named the equivalence tool outside the
       tool notes.
     - Low
     - Targets ``equivalence`` and ``ci-equivalence``; the record speaks of
       the equivalence proof. A search of the repository outside the tool
       notes finds none of the four tool names.
     - A case-insensitive search of the tracked files and commit messages
       outside the tool notes, at commit 50c3d80: none found
     - Closed
   * - F3
     - The specification still gave the first plan's 52,000 placed cells.
     - Medium
     - The specification's section Size gives the plan against synthesized
       cells and area by unit; the run record Cell growth from synthesis to
       routing breaks layout's additions down by kind, with the causes of
       the hold and setup repair buffers.
     - ``make unit-size``, ``make cell-kinds``
     - Closed
   * - F4
     - The testbench notes did not list the surviving mutants, and two kills
       rested on a seed or a narrow window.
     - Medium
     - Tests kill mutants 8, 90, 95, 101, 107 and 109; mutants 5 and 10 are
       argued equivalent in the testbench notes (not proved by a tool).
       Mutants 2 and 102 are killed by directed cases on several seeds.
     - sign-off's mutants check (28 of 30, 20 of 20)
     - Closed; 5 and 10 stand as argued equivalents
   * - F5
     - The flit-queue overflow assertion could fire from a random initial
       state before reset.
     - Low
     - Both overflow assertions wait for their domain's first reset
       (simulation only; the netlist is unchanged).
     - ``make check-assertions``
     - Closed
   * - F6
     - The layout picture showed no unit apart from another.
     - Low
     - ``make picture`` colours the cells by top-level unit, outlines and
       names the SRAMs and adds a legend.
     - ``make picture``
     - Closed
   * - F7
     - The target report and the floorplan and scan check had never been
       seen to fail.
     - Medium
     - Bad layouts in ``tests/cases``: a late transmit pin, a late forwarded
       clock, a late capture flop, a late pointer bit, a CHI pin on the east
       edge and an open scan input. Each fails its check with the expected
       message.
     - ``make check-cases-targets``, ``make check-cases-floorplan``
     - Closed
   * - F8
     - The Interface specification said that a read is not held back by a
       live upstream snoop to its line; the match stage holds every request
       to such a line until the snoop's response is sent.
     - Low
     - The documents state what the design does (the stricter order). The
       RTL is unchanged.
     - workload, snoop and races runs (the design as documented)
     - Closed in the documents; the protocol models still let such a read
       go ahead
   * - F9
     - A READ taken back at a link reset was requested again and loaded while
       the link was down. When the entry's read data, still in the receive
       pipeline at the reset, completed it and the entry was reallocated,
       the stale READ went out at link up with that entry's ID, and its
       answer could reach the wrong request. The bench's new check (no READ
       while dirty data of its line is on its way) caught it in reset_link
       from seed 2 (run signoff-6, gatesim, both netlists, and the RTL).
     - High
     - READs load into the upstream control register only while the link is
       up (commit 5651736).
     - reset_link, all 12 runs on seeds 1 to 6 from random starts; gatesim
     - Closed
   * - F10
     - Release 1.0's ``make signoff SIGNOFF_ARGS=--release``, from a clean
       clone on another machine of the same kind, rebuilt the same layout
       and figures, but the sign-off command's func SS timing audit had not
       finished after its 60 minutes, so sdc, exceptions, constrained and
       clocks failed and the record missed four figures. The audit already
       took 45.7 of its 60 minutes in signoff-9.
     - High
     - The audit's two port censuses, one search a port over every timed
       endpoint, are four fifths of its time. The per-lane crossing bounds
       added five exception states to every core_clk path and made the
       second census 1.55 times the first: one command each way for the four
       lanes (25c1c8a, layout byte-identical) brought that to 1.07 to 1.20.
       The sign-off configuration sets ``patience = 4`` (d675289, with the
       measured times in 5912c27). The run record Timing audit time has the
       phases and times.
     - signoff-10 (audit 46.1 minutes of 240); release run signoff-11 on
       5912c27, SIGNOFF PASS with the audits at 45.9 and 45.2 minutes
     - Closed
   * - F11
     - Found in release 1.2's testbench work, in the RTL of every release: a
       lane reset with ``rx_fclk`` stopped, released before the clock
       returns, leaves the write half's reset-done flag low for exactly one
       ``rx_fclk`` period (1.000 ns) when the clock restarts, and the core
       side samples it every 1.067 ns. In about one phase in 16 no
       ``core_clk`` edge falls inside the pulse, the read half never sees the
       write half's reset, and the link waits in LINK_WAIT_READY until the
       next reset. In 1.1's reset_link run, 10 of 160 delays of 0 to 159 ns
       before its third step fail (11, 27, 44, ... 157 ns); the committed run
       keeps a passing phase. This contradicts the specification's lane
       reset (review row R7).
     - High
     - Release 1.2 left it unfixed. Release 1.3 (ECO ``lane_restart``) holds
       the done flag low until the read half's acknowledge returns through a
       synchronizer on ``rx_fclk``, clears both stages of the write half's
       reset synchronizer asynchronously, and restarts the read half's
       settling count in every cycle of a lane reset (row Q2), so the lane
       reset works for any restart phase and clock ratio. Releases 1.0 to 1.2 still need a
       second ``link_rst_n`` after such a restart.
     - reset_link with a sweep of 16 restart phases (run bench-lr-2), and
       the lane reset model (runs model-lr-2, model-lr-3); the development
       sign-off run signoff-19 of release 1.3's configuration passed; its
       release run is pending
     - Open until the 1.3 release run passes


Review of release 1.1
=====================

Release 1.1 changes the layout only, on the outline and pins of release 1.0. Its plan was read
before the work began, and five of that reading's findings were serious (G1 to G5). The change to
the receive and transmit lane clocking and the scan chain order was then read by a reviewer with no
part in it, given the requirements, the specification and the change, who worked the cases named in
each row through it (V1 onward). A row is closed when the named test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The per-kind figures that the plan started from were counted on
       route-6 (99,186 placed cells), not on the release layout (99,599),
       so every before-and-after figure would have compared against a
       layout that was never released.
     - High
     - ``make cell-kinds`` and ``make hold-reading`` counted on a rebuild
       of 1.0.1 whose final DEF is byte-identical to 1.0's (route-8);
       those tables are the baseline (``runs/cell_kinds_1_0.txt``,
       ``runs/hold_reading_1_0.txt``).
     - route-8
     - Closed
   * - G2
     - A pin check against tables renewed from the new layout's own DEF
       passes whatever the layout did to the pins. The old tables also
       held neither the die outline nor the pin shapes, and passed a pin
       moved by one track.
     - High
     - The tables stay those of 1.0 and gain the outline and a digest of
       every pin group's shapes. ``make check-pins`` holds both the final
       DEF and the LEF abstract to them.
     - ``make check-pins-cases`` (die 1 um wider and a pin moved one track,
       in the DEF and in the LEF); check-pins in the release run
     - Closed
   * - G3
     - Ordering the scan chains by clock leaf after the final tree is what
       1.0 already did, so a plan that only did that again would leave the
       3,062 hold buffers on scan inputs, most of them on links into a
       later leaf.
     - High
     - Within each chain the leaves follow each other from the latest
       early arrival to the earliest, so every link between leaves runs
       into an earlier or equal clock.
     - route-10 (scan-input hold buffers 1,495 to 304 against the hold
       change alone), ``make scan-sim``
     - Closed
   * - G4
     - Setup room read only in sign-off would hide a loss in the flow's own
       timer and in the hand-off read-back, where 1.0 had only +22.8 ps
       against sign-off's +40.1 ps.
     - Medium
     - The targets take all three figures: sign-off's setup slack as a
       goal of the sign-off configuration, the flow ECO's last timing, and
       the hand-off read-back of func SS.
     - signoff-12 and int5 (setup/func/SS +61.4 ps, flow ECO +48.7 ps,
       hand-off read-back +48.7 ps), given again by the release run
       signoff-13
     - Closed
   * - G5
     - A release step that replaces the signed-off release with whatever
       the new run gives could make an open layout the release.
     - High
     - 1.1 replaces 1.0.1 only on SIGNOFF PASS under ``--release``, with
       every own step of ``make signoff`` passing, the cell-kinds goals
       among them, and every target met; otherwise the README names 1.0.1
       as the release.
     - the README's release table, which kept 1.0.1 as the release until
       1.1's release run signoff-13 passed under ``--release`` with every
       own step and target; the cell-kinds goals fail on their bad input
       ``cell_kinds_transmit_hold``
     - Closed
   * - V1
     - Transmit window at SS on int3: the latest pins of lanes 0 and 1
       (``tx_side0[0]`` +65.5 ps, ``tx_side1[0]`` +51.3 ps) missed the
       release's +-50 ps goal. The new scan order left long scan links of
       up to 57 um on those launch flops' outputs (7.3 to 8.5 fF), and their
       clock-to-output read 115 ps against 79 ps beside them.
     - High
     - Each transmit launch flop drives its scan link through a buffer
       beside it (3337af1), and the target report gained the +-50 ps goal
       rows.
     - ``make reports`` on int5 (SS -24.8 to +25.5 ps, FF -18.8 to +8.5 ps),
       ``targets_tx_data_late`` fails the rows
     - Closed
   * - V2
     - The integration notes and the specification gave the transmit window
       and receive insertion of lanes-2, a build that was not the layout of
       the change: on int3 the SS window before the edge was 29.5 ps smaller
       than stated.
     - Medium
     - Every figure renewed from the 1.1 layout and named after its run.
     - the integration notes' lane sections against int5's
       ``make reports``
     - Closed
   * - V3
     - The repair with its new option puts 953 buffers on SRAM inputs where
       1.0 had 1,618 (int3). Their hold rests on typical-only views, and two
       SRAM inputs held at under 5 ps at FF (worst +4.78 ps), 56 at under
       10 ps.
     - Medium
     - None in the layout: the job leaves the SRAM input buffers as the
       repair places them, and sign-off's hold passes on those views. The
       smaller margin at the SRAMs is listed as a weakness in the README and
       the run record.
     - signoff-12 (hold +3.1 ps); listed
     - Open
   * - V4
     - The specification said that the capture flops' clock-to-output
       covers the storage without hold buffers, but 258 remain on receive
       D pins (int3), 233 of them on the holding queue, and its hold
       arithmetic did not add up.
     - Low
     - The text gives the remaining buffers and the condition as a
       comparison of clock offset and path delay.
     - the specification's section on the receive lanes against
       ``make cell-kinds`` of int5
     - Closed
   * - V5
     - Latest-first ordering puts each chain's head on its latest leaf. In
       rx lane 2 the head ``write_pointer[2]`` came 41.6 ps after the
       ``rx_fclk2`` mean at SS, against the 50 ps bar of sign-off's
       port-register check, which had not been run on the change.
     - Low
     - The check ran in the record run.
     - signoff-12 (clocks, 28 of 28 items)
     - Closed

Review of release 1.2
=====================

Release 1.2 is one functional change, made as an ECO on the routed database of release 1.1: the
register LANE_ERRORS at 0x002C, which records corrected and uncorrectable errors for each receive
lane, and the ID revision 0x02 (interface specification, section Register port). The plan of the job
was read before the work began, and five of that reading's findings were taken into it (K1 to K5).
Before the RTL patch was written, a reviewer with no part in it was given the requirements, the
specification and the change, worked the cases named in each row through it, and reported three
faults (L1 to L3). The job changed as each fix says. A row is closed when the named test or run
exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - The testbench checks ID = 0x4354_4201 in six places across three
       runs, so the patched RTL fails those runs, gate-level simulation of
       both netlists, and leaves mutants unscored. The bench already has the
       twelve runs that sign-off allows.
     - High
     - The expected ID is one constant of the testbench patch, which all six
       checks read. The new tests go into the existing runs lane_errors,
       registers and the three reset runs. Every changed line of the existing
       tests is listed below.
     - signoff-15: bench 20 of 20, gatesim 24 of 24 on both netlists, mutants 28 of 30 and 20 of 20
     - Closed
   * - K2
     - The new register adds a ``reg_clk`` flop (the command's select bit),
       but the plan clocked every new flop on ``core_clk`` and stitched by
       distance. On ``core_clk`` it would sample ``reg_clk`` data, and by
       distance it could join the wrong chain, while one more flop also flips
       a chain's inversion.
     - High
     - Each new flop takes the clock leaf of a register that the new
       netlist clocks from the same source and gate, and follows that
       register on its scan chain. The chain table gives each changed
       chain's length and inversion.
     - signoff-14: equiv 6 of 6, rtl 7 of 7; ``make lane-errors-scan-sim`` passes all 40 chains
     - Closed
   * - K3
     - The same-cycle rule (a set wins over a clear) had no test that can
       fail: the bench cannot see inside the block and a register write's
       latency is not fixed, and the sign-off command draws its mutants
       itself.
     - Medium
     - An assertion of the rule in the patched RTL; a bench step that clears
       a lane's bit while that lane has a corrected error on every beat; a
       planted fault that gives the clear priority, which the bench must fail.
     - signoff-15: faults 9 of 9; the clear-priority fault fails the lane_errors run on the assertion
     - Closed
   * - K4
     - Fill cells are not in the frozen check's placement comparison, so an
       exception for fill matches nothing and fails, and a start cell that
       the repair upsizes and the placer moves breaks "no start cell moved".
     - Medium
     - No fill under ``except``; the dead cells listed by the names that the
       check prints; repair with new cells only, no start cell resized.
     - signoff-14: frozen 6 of 6 (cells_moved 0, cells_resized 0, 44 removed as listed)
     - Closed
   * - K5
     - Two whole sign-offs and a record run do not fit in a session: 1.1's
       release run alone took 2 hours 5 minutes.
     - High
     - Both configurations run side by side in ``make signoff``, each in its
       own folder; the ECO's record is renewed on its last development run;
       the release run starts early in a session; 1.1 stays the release if
       it fails.
     - signoff-17 renewed the ECO's record (its 1.1 run was killed out of
       memory at six threads each); release run signoff-18 on f7315aa,
       SIGNOFF PASS for both configurations at four threads each, 3 hours
       52 minutes, past the six-hour mark of its session
     - Closed
   * - L1
     - With the new select bit inserted in order, the write bit moves from
       ``command[43]`` to ``command[44]``, so ``command[43]`` changes
       function. The plan's cone list left it out: the ECO would keep
       ``reg_write`` in ``command[43]``, and a write to SCRATCH would then
       clear LANE_ERRORS.
     - Medium
     - LANE_ERRORS' select bit leads the command, so the write bit and the
       older select bits keep their flops, and only ``command[44]`` and
       ``access_select[11]`` are new.
     - signoff-14: equiv 6 of 6; signoff-15: the planted decode fault fails the registers run
     - Closed
   * - L2
     - The bench step for K3 meets no beat unless the accelerator model has
       messages queued, and its read-back cannot fail: with the clear given
       priority, the next beat with an error sets the bit again.
     - Medium
     - Clears are issued during a sustained stream with the lane's word
       corrupted on every beat. The RTL assertion, not the read-back, is
       what catches the fault.
     - signoff-15: the clear-priority fault fails the bench (lane_errors run, assertion)
     - Closed
   * - L3
     - An assertion "a lane event leaves its bit set in the next cycle"
       fires when ``core_rst_n`` clears the register in the cycle after an
       event, which the reset_core run with errors in flight produces.
     - Low
     - The assertion is disabled while the core reset is asserted.
     - signoff-14 and signoff-15: reset_core passes on the patched RTL
     - Closed

Changed lines of the existing tests
-----------------------------------

Every other line of the testbench patch is added. Line numbers are those of release 1.1's
``tb/ctb_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Line
     - Change
     - Reason
   * - 1860, 2018, 2121
     - ``expect_register(REG_ID, 32'h4354_4201, "ID")`` reads ``ID_EXPECTED``
     - The expected ID is set once, to 0x4354_4202
   * - 2026, 2134
     - The same in "ID after a write"
     - As above
   * - 2166
     - The same in "ID with the request held after reg_ack"
     - As above
   * - 2106
     - The mapped range of the unmapped-address test ends at
       ``REG_LANE_ERRORS`` in place of ``REG_SCRATCH``
     - 0x002C (SCRATCH's address with bit 2 flipped) is now mapped
   * - 1740 (reset_link)
     - ``cycles(500)`` becomes ``cycles(100)``, a LANE_ERRORS read, and
       ``cycles(400)``
     - A LANE_ERRORS check in mid-traffic before the link reset, with 500
       cycles of waiting around it as before


Review of release 1.3
=====================

Release 1.3 is one functional change, made as an ECO on the routed database of release 1.2: the
lane reset after a lane clock restart (row F11). The plan of the job was read before the work began,
and five of that reading's findings were taken into it (N1 to N5). A row is closed when the named
test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - N1
     - The models check deadlock as a good state that stays reachable. From
       F11's stuck state a new lane reset is always enabled and brings the
       lane up, so a lane reset model would pass on the 1.2 logic.
     - High
     - The model has a fixed budget of lane resets and clock stops that is
       never refilled, and its liveness condition is "resets left, or the
       lane is ready". It must fail on the 1.2 logic with F11's trace.
     - ``make lane-restart-model`` (run model-lr-2): the fix passes at
       every clock ratio and at the design's, the 1.2 logic fails liveness
       with F11's trace
     - Closed
   * - N2
     - Two planned faults cannot fail the bench, which sees only the ports
       in zero-delay simulation: an acknowledge without its synchronizer,
       and an acknowledge left high through the read half's reset. The new
       crossing was also in no crossing list, and adding it to the common
       settings breaks 1.1's check.
     - High
     - The crossing is listed in release 1.3's own sign-off configuration.
       The unsynchronized acknowledge is left to ``crossings``, the stale
       acknowledge to the RTL's simulation-only assertion and the model,
       and only the reverted 1.2 logic and its surviving variant are bench
       faults.
     - faults and crossings of release 1.3's configuration (signoff-19: faults
       4 of 4, crossings 9 of 9; faults-lr-1: 6 of 6)
     - Closed
   * - N3
     - A clock stopped in mid-handshake lets both halves take levels from
       the earlier reset. With ``rx_fclk`` below about a third of
       ``core_clk``, the read half can sample a write pointer from before
       the second reset.
     - Medium
     - The done flag rises only after the write half's own reset has been
       seen on its clock since the lane reset was last asserted. Both stages
       of the write reset synchronizer are cleared asynchronously.
     - the lane reset model's rule that stops the clock in mid-handshake
       (variant 2, with 1.2's synchronizer, fails; run model-lr-2);
       reset_link (pending)
     - Open
   * - N4
     - The new logic loads ``write_rst_n``, which in shift mode is the worst
       shift path (+39.45 ps at SS), and the 1.2 ECO timed the functional
       mode only.
     - Medium
     - The ECO times both modes after the edit and after repair, repairs
       shift paths too, and stops below the goal. The worst-setup goal
       (+29.45 ps) covers shift.
     - the ECO's timing report of both modes (run eco-lr-3: shift SS
       +14.1 ps after repair against its goal of +7.8 ps in the stage's own
       timing); setup goal of release 1.3's configuration (signoff-19:
       +38.86 ps)
     - Closed
   * - N5
     - A restart sweep in 20 ps steps cannot be made, since the bench's
       clocks restart on a 1 ns grid, and 54 restarts would take four times
       the reset_link run against the bench's time budget.
     - Medium
     - Restart delays of 0 to 15 ns in 1 ns steps, one in each of the 16
       phase intervals, with the clock stopped only as long as the link
       reset needs. The bench's time is measured against its budget.
     - reset_link; the bench's twelve runs took 38.8 s in CI with nothing
       beside them (ci-lr-1), then 43.4 s in a later CI run on a slower
       machine (ci-lr-3, 1.1's bench 37.3 s) and 43 s in signoff-19: over
       the 40 s budget. Run bench-lr-3 timed the sign-off command's own
       builds one run after another: 1.3's bench 42.6 s, release 1.2's
       unchanged bench 40.7 s (29.6 s in signoff-15), so 1.3's patch adds
       about 5% and the rest is the machine.
     - Open

Review of the release 1.3 change
--------------------------------

A reviewer with no part in the change read the requirements, the specification, the patch and the
lane reset model, worked the cases of the job through them with small simulations of the lane alone,
and reported five faults (Q1 to Q5). It did not run the bench, the ECO or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Q1
     - The first form of the RTL's simulation-only check cleared its
       acknowledge flag while ``lane_reset_n`` was low, so a correct lane
       reset held four or more cycles, as at every bring-up, fired it.
     - High
     - The check counts lane resets on the falling edge of
       ``lane_reset_n`` and records the count at each rising edge of
       ``reset_seen``, in separate processes.
     - the bench's runs on the patched RTL, whose bring-up holds the lane
       reset through the directory walk (run bench-lr-1);
       ``make lane-restart-check-assertions``
     - Closed
   * - Q2
     - A lane reset asserted again before the read half has left the first
       one kept the first reset's ``reset_seen`` as the acknowledge of the
       second. At 1.0 GHz the link still came up, but with more than four
       ``rx_fclk`` periods in a core period the model's variant at every
       ratio ran the read half on a write pointer from before the second
       reset.
     - Medium
     - The read half starts its settling count again in every cycle in
       which ``lane_reset_n`` is low, which clears ``reset_seen``.
     - the lane reset model at every ratio (variant 0 passes, variant 7
       without the restart fails; run model-lr-2)
     - Closed
   * - Q3
     - Release 1.3's configuration had no ``[frozen]`` table.
     - Medium
     - A ``[frozen]`` table against 1.2's final DEF, with the eight start
       cells that the ECO removes under ``except``.
     - frozen of release 1.3's configuration (run quick-lr-1: 6 of 6)
     - Closed
   * - Q4
     - Static timing follows no path through the clear of the write reset
       synchronizer's second stage, so the asynchronous assertion of the
       write half's reset reaches about 30 registers untimed.
     - Low
     - None in the logic. The next ``rx_fclk`` edge resets every one of
       these registers before the done flag can rise, and the specification
       says so.
     - by reading; the lane reset model treats an edge as atomic and does
       not cover it
     - Open
   * - Q5
     - The acknowledge synchronizer's flops are on the receive chains, where
       every other synchronizer stage is off them, and the first stage
       captures a ``core_clk`` signal in capture mode.
     - Low
     - Kept: the release asks for each new flop on its lane's receive
       chain. The second stage follows the first on the chain, so the first
       feeds only the second, and no capture mode is constrained or
       patterned for the block.
     - crossings of release 1.3's configuration on the ECO's DEF (run
       quick-lr-1: 9 of 9); ``make lane-restart-scan-sim``
     - Open

Findings of the release 1.3 development runs
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - The ECO's new flops take the clock leaf of a write-side sibling, and
       the replaced flops their old flop's leaf, so they read 126.7 to
       153.0 ps of ``rx_fclk`` insertion at SS, against the lane's 120 ps.
       The lane's existing write-side flops read 127.6 to 154.0 ps on 1.2's
       layout; the target report had only ever read the capture flops.
     - Medium
     - The ECO stage's clock siblings (``ECO_CLOCK_SIBLING``): each new and
       replaced flop takes the clock leaf, place and fence of the nearest
       capture flop of its lane, and the new ones follow it on the lane's
       chain. Four hold buffers (one a lane) repair the earlier launch into
       the done flag; 66 cells added, the limit.
     - the target report's new flops rows (run reports-lr-2: 87.9 to 92.5 ps
       at SS, 48.5 to 51.3 ps at FF; reports-lr-1 had missed at SS);
       ``lane_restart_targets_new_flop_late``; signoff-20
     - Closed
   * - V2
     - Mutant 1 of 1.3's draw (the acknowledge synchronizer reset to 1)
       survives the bench: at the bench's clock ratio the done flag is low
       long enough after any restart for the read half to see it.
     - Medium
     - A planted fault for it in 1.3's configuration, caught by the lane
       testbench's handshake check; the lane reset model's ``BREAK 9``.
     - ``lane_restart_ack_reset_high`` (run faults-lr-1), model-lr-3
     - Closed
   * - V3
     - Mutant 104 (the holding queue's shift condition inverted in lane 0)
       survives the bench; why its over-rate bursts, which come near the
       point at which the holding queues fill, do not show it was not
       traced.
     - Medium
     - The lane testbench's hold_order case fills the holding queue and
       checks every beat once and in order; a planted fault for it.
     - ``lane_restart_hold_shift`` (run faults-lr-1)
     - Closed
   * - V4
     - The layout picture marked 61 of the ECO's 62 added cells: it took
       only cells of class CORE, and the ECO's tie cell is CORE TIEHIGH.
     - Low
     - The picture counts tie cells as the netlist's.
     - ``make lane-restart-picture`` (62 marked)
     - Closed
   * - V5
     - A probe of the bench with the lanes' phases in two pairs half a
       period apart (0.31, 0.54, 0.81 and 1.04 ns, so that two lanes share
       each edge time) left the link in LINK_ALIGN for 3000 cycles after
       reset_link's 15 ns restart of ``rx_fclk2``, under the sign-off
       command's simulator. Every lane was ready and streaming, but the
       alignment beats stood at the four FIFO heads in three of every four
       core cycles (lanes 0 and 3, then lane 1, then none, then lane 2), so
       the search's two quiet cycles never came. The search is the only way
       out of LINK_ALIGN, which has no time-out, so the link stays down until
       ``link_rst_n``. The integration notes say that a lane offset beyond
       the aligner's reach makes the search fail and restart; here the
       search never starts. The project's simulator passes the same probe
       (the frame start on ``rx_fclk0`` and lane 2's falling edge coincide,
       so event order decides lane 2's beat timing), and the cause of lane
       2's extra FIFO delay was not traced.
     - High
     - None yet. A time-out in LINK_ALIGN that restarts the link, or a
       search that starts while the heads never leave two quiet cycles,
       would need an RTL change in a later release. The integration notes
       name the case and the recovery by ``link_rst_n``.
     - probe-lr-1 (a scratch copy of 1.3's testbench, not committed)
     - Open


Review of release 1.4
=====================

Release 1.4 fixes six faults that show at the ports of release 1.3 (T1 to T6). Each fix has a
test that fails on release 1.3's RTL and passes on the fixed RTL (seed 1, the project's
simulator), and the twelve runs pass with every new test in place. The ECO attempt on release
1.3's routed layout could not route the added logic (673 registers and 6,560 cells), so release
1.4 is laid out afresh by release 1.1's flow from the fixed RTL, with a shift repair pass after it.
Rows W1 to W12 are faults and weaknesses of the fixes, their tests and the layout, open unless
marked closed or fixed. The fixes of rows W1, W3 and W12 (two hangs and a WRITE without a credit)
amend release 1.4's patch. Each has a test that fails on the first 1.4 RTL (commit 835b067) at 33
and 48 tracker entries and passes on the amended RTL at both. The amended RTL is laid out again by
the same flow, and its development sign-off run is signoff-24.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - A WRITE loaded while the link was down, or held through a link reset,
       left at link up before the ALIGN of the first aligned frame had loaded
       the write credit count, so two WRITEs were outstanding against one
       credit and an accelerator with a buffer sized to its credits would
       drop a line.
     - High
     - No data message leaves after a reset until that ALIGN has loaded the
       count, and a WRITE that waited then takes its credit from the new
       count.
     - reset_link, task ``writes_at_link_reset`` (eight WriteBackFulls sent
       while ``link_rst_n`` is held 2 and 20 cycles, one write credit): a
       WRITE without a write credit before, pass after
     - Fixed (signoff-22)
   * - T2
     - A register read pending when ``core_rst_n`` fell was acknowledged at
       the first ``reg_clk`` edge with zero read data (TRACKER read 0 in
       place of 0x21), and ``reg_rdata`` changed under ``reg_ack`` when the
       reset came after the acknowledge.
     - High
     - ``reg_rdata`` loads only as ``reg_ack`` rises, and the core's read
       data has no reset, so an acknowledge at that edge carries the value
       from before the reset.
     - reset_core, tasks ``register_reads_at_core_reset`` and
       ``read_at_core_reset`` (28 reads meeting core resets of 21 to 29 ns),
       and the register master's two new checks in every run: 57 errors
       before, pass after
     - Fixed (signoff-22)
   * - T3
     - A tracker entry pinned no way before its first directory answer, so a
       directory victim could be a line whose READ was outstanding, or a line
       between the CompDBIDResp of its WriteBackFull and its CopyBackWrData,
       against CHI's CopyBack rule. A write entry allocated in the cycle that
       chose its line as a victim was not held by that eviction either.
     - Medium
     - An entry closes its set from its allocation until its first directory
       answer, and the set then offers only its invalid ways or the
       allocation retries. An overtaking eviction also holds a write's
       CompDBIDResp until it completes.
     - evict, tasks ``victims_of_live_entries`` and
       ``write_back_in_victim_cycle`` (a WriteBackFull in entry 0 in its
       line's victim cycle, beside an arriving SNOOP), and two new checks in every
       run (no victim snoop to a line with an outstanding READ, or between a
       WriteBackFull's CompDBIDResp and its last data flit): 11 errors
       before, pass after
     - Fixed (signoff-22)
   * - T4
     - The first sector snoop came 8 core cycles after the SNOOP could leave
       the lane FIFOs at 4 of 46 frame phases, against the specification's
       limit of 7. Every beat passed the lane's output queue, one cycle more
       than the specification's table, and a lane gives up one beat a cycle.
     - Medium
     - Once the link is aligned, a lane whose output queue is empty is popped
       straight from its FIFO storage, and the popped words are registered
       as they are, with the check bits compared in the correction stage.
       The aligner still sees only the queue heads, so row V5 of release 1.3
       stands as it is.
     - snoop, ``measure_snoop_latency`` at 46 frame phases over the
       ``core_clk`` period (it had measured one): 8 at four phases before, 7
       at those four and 6 at the rest after
     - Fixed (signoff-22)
   * - T5
     - A WriteBackFull of the other sector did not merge while the entry's
       WRITE waited for a write credit, so the pair cost two WRITEs and two
       credits.
     - Low
     - The merge window stays open until the WRITE is launched. The entry
       requests its WRITE a cycle after it sees a credit and takes no
       partner in that cycle, so a merge and the launch never meet.
     - races, task ``partner_during_credit_wait``: two WRITEs for the pair
       before, one WRITE of both sectors after
     - Fixed (signoff-22)
   * - T6
     - A WRITE from a tracker entry carried the entry in its id field, which
       WRITE does not use and must send as zero.
     - Low
     - The id field of every WRITE is 0.
     - every run, the accelerator model's ``check_unused_fields`` on both
       slots of every frame from the bridge: 11 of 12 runs fail before, all
       pass after
     - Fixed (signoff-22)
   * - W1
     - A write entry that waited for a line-buffer line had no directory
       answer yet and kept its set closed, while 32 ReadUniques to new lines
       of that set held every line and retried their allocations into it.
       No line was freed and the bridge stopped, for a WriteBackFull and for
       a WriteNoSnpFull alike.
     - High
     - A ReadUnique or CleanUnique whose allocation has not yet succeeded
       never takes the last free line, which is left to writes and to reads
       that have their directory answer. Every entry that closes or pins a
       set can then end, so a retried allocation never waits on itself.
     - evict, tasks ``write_behind_unique_reads`` (WriteBackFull and
       WriteNoSnpFull) and ``shared_then_unique_reads``: no request
       completed in 8,000 cycles before, pass after
     - Fixed (signoff-24)
   * - W2
     - A WriteNoSnpFull entry gets no directory answer, so it keeps its set
       closed until its WRITE is launched, which under credit pressure can
       take hundreds of cycles. Allocations into that set then take only
       invalid ways or are retried. They complete once the WRITE leaves
       (row W1).
     - Low
     - None.
     - evict, ``write_behind_unique_reads`` with a WriteNoSnpFull; the delay
       under credit pressure is not measured
     - Open
   * - W3
     - An ALIGN with a credits field of 0, which the interface allows, let
       a WRITE that had waited through the link reset leave at link up
       without a credit, and the count stayed at 0, so that WRITE was never
       counted.
     - High
     - A WRITE leaves the data register only while the count holds a
       credit, so after an ALIGN of 0 it waits for a WRITE_ACK.
     - reset_link, task ``writes_on_zero_credits`` (three WriteBackFulls
       while ``link_rst_n`` is held 60 and 200 cycles, ALIGN of 0, credits
       returned 400 cycles after link up): three WRITEs before the credits
       before, pass after
     - Fixed (signoff-24)
   * - W4
     - The fault tests run on seed 1, in sign-off at 33 tracker entries
       only. The merge
       test covers WriteBackFull pairs and one arrival time (30 cycles before
       the credit returns), not WriteNoSnpFull pairs. The credit test covers
       WriteBackFulls sent during the reset only, not a WRITE held in the
       data register as the reset starts, a WRITE_ACK in the receive pipeline
       then, or an eviction WRITE.
     - Medium
     - None yet.
     - the twelve runs at 24 and 48 entries once, outside sign-off
       (pf-bench-sizes); other seeds and the cases above not tested
     - Open
   * - W5
     - A register read acknowledged at the first ``reg_clk`` edge of a core
       reset returns the value from before the reset, and a write
       acknowledged there may be performed again after the release.
     - Low
     - None in the logic: the Interface specification allows both outcomes.
       Raising no ``reg_ack`` from the pin's fall would put an
       asynchronously cleared flop on the acknowledge's data, a new
       reset-to-data crossing.
     - reset_core (20 of 24 swept reads acknowledged at that edge, with the
       value from before the reset); writes not tested
     - Open
   * - W6
     - The snoop latency run leaves out frame phases at which a write edge
       that the slot depends on falls within 20 ps of a ``core_clk`` edge,
       and uses the bench's fixed lane offsets (a spread of 0.66 ns).
     - Low
     - None. Within a clear stretch of the period the count cannot change,
       and every stretch is sampled.
     - snoop (30 phases in slot 0, 16 in slot 1); coincident phases and
       other offsets not simulated
     - Open
   * - W7
     - The Murphi pipeline model pins a way only from an entry's directory
       result, the rule before release 1.4, and has not been run on the set
       that an entry closes until its first answer.
     - Medium
     - None yet.
     - not run
     - Open
   * - W8
     - With release 1.4's receive lanes the accelerator model's 85-cycle
       setting gave a read round trip of 127 cycles on an idle bridge, one
       below the requirement's 128-cycle round trip on which the read figure
       stands.
     - Medium
     - The setting is 86 cycles, which gives 129 (the accelerator's frame
       grid allows no 128), and the read rate check applies up to the 132
       cycles that 33 entries cover.
     - workload (round trip 129, read 4.000)
     - Closed
   * - W9
     - The new tests add simulated time (reset_core 4.70 us, evict 4.4 us,
       snoop 1.47 us, reset_link 1.39 us, races 0.77 us) against the bench's
       40 s budget, which release 1.3 missed on its session's machine (row
       N5).
     - Low
     - None needed: the twelve runs take 25.2 s in the sign-off
       command's own build.
     - signoff-22 (pf-function-2: 30.1 s with another sign-off run beside it)
     - Closed
   * - W10
     - The snoop fix first read a lane's FIFO storage through the SEC-DED
       check into the syndrome stage, a crossing from ``rx_fclk`` under the
       500 ps bound, which ended 8.6 ps inside it on the afresh layout
       (layout-pf-1).
     - Medium
     - The stage after the pop registers the words as they are, and the
       check bits are compared in the correction stage, so the crossing
       passes two multiplexers (53.2 ps inside its bound, layout-pf-2).
     - snoop (latency unchanged), signoff-22 slack
     - Closed
   * - W11
     - Release 1.4's afresh layout reaches the ``core_clk`` registers later
       than release 1.0's: a mean arrival of 297.9 ps at SS and 189.3 ps at
       FF, against 1.0's 279.4 and 175.6 ps within 10 ps, because the tree
       builder gave most registers one more level on the new placement.
     - Medium
     - None kept: a wider sink cluster and larger trunk buffers did not
       recover it (run record Release 1.4). The amended RTL's layout, laid
       out again by the same flow, reads 283.2 ps at SS and 180.9 ps at FF,
       within the target.
     - reports-pf-2 (missed), reports-pf-3 (met)
     - Closed
   * - W12
     - A ReadShared whose allocation was retried kept the priority of a
       read's first directory operation on every retry. With enough of them
       retrying, the first operation of ReadUnique entries was never granted,
       those entries kept their sets closed, and the ReadShared allocations
       were retried for ever, so the bridge livelocked.
     - High
     - Only a read's first try goes ahead of the other operations, and a
       retried allocation takes its turn in the round robin with the rest.
     - evict, tasks ``shared_retries_beside_unique_reads`` (48 ReadShared
       and ReadUnique requests to four full sets) and
       ``shared_then_unique_reads``: no request completed in 8,000 cycles
       before, pass after
     - Fixed (signoff-24)
