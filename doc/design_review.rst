Porphyry-FAC design review
==========================

The plan was reviewed against the requirements before design work, by
reading concrete cases through it: pin and area counts against the floorplan,
timing budgets across the clock boundary and the corners, the clock and power
plans, and the design's own hazards. Each fault below was shown with a failing
case and fixed in the plan. The last column names the test or run in this
repository that covers it. A second reading of the plan added rows C1 to C5,
the change of the region shares at RTL freeze added R9, and a reading of the
constraints, flow, views and run records of the first full pass added F1 to
F4, and the cases that ECO 1 touches (no setting after a search without a
clean trial, version 2 in the ID register) added E1 to E6. A reading of the
plan for release 2.0 (spare field, revision cells, same outline and pins)
added S1 to S4, and the layouts of release 2.0 and their checks added L1 to
L6. A reading of the plan for release 2.1 (ECO 2, STATUS bit 9 and ID
version 3 made in metal on the layout of 2.0) added T1 to T5, and the ECO's
runs added M1 to M6. A reading of the plan for release 3.0 (power recovery
with the bench of 2.1 locked) added U1 to U5, and its runs added P1 to P5. A
reading of the plan for release 4.0 (a 1.25 GHz grade of 3.0 at the same
outline and pins) added V1 to V4, and its runs added Q1 onward. A reading of
the plan for release 5.0 (a compact derivative beside the 4.0 outline)
added W1 to W5, and its runs added Y1 onward. Rows Q10 and Q11 stand as
written for 4.0; Y4 closes Q10. A reading of the plan for release 6.0
(power recovery of both products at 800 ps) added G1 to G5, and its runs
added K1 onward. A reading of the plan for release 6.1 (the open items of
6.0) added H1 to H5, and its runs added J1 onward.

Runs of the top-level testbench are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``scan_en`` held at 1 in ``shift`` stops every gated clock in the timer,
       so gated registers, the test enables and the ``scan_en`` tree go untimed,
       and the 3.0 ns shift budget is never applied.
     - high
     - ``func`` holds ``scan_en`` at 0. ``shift`` leaves it free, timed by its
       3.0 ns input delay, in sign-off and in the flow.
     - Both mode files of the constraints; sign-off ``constrained`` and shift
       hold on the first routed database.
   * - R2
     - A codeword is 42.5 capture words, so a one-bit start flag cannot say
       whether the codeword starts at sample 0 or 32. Half the captures would
       be framed 32 samples off and every codeword would be uncorrectable.
     - high
     - ``cap_start`` marks a word whose sample 32 starts a codeword. Codeword 0
       covers samples 32 to 2,751.
     - ``test=clean``: the lane's own setting gives zero errors in all six
       codewords, against the reference model.
   * - R3
     - Starting each trial at codeword 0 gave the FFE the previous trial's
       samples as history, and the last outputs of codeword 5 had no future
       samples.
     - high
     - 32 spare samples lie on each side of the codewords. The replica reads one
       slice before and one after, new taps apply from the first read, and
       outputs outside the codewords are dropped.
     - ``test=isi``: matching taps give zero errors in codewords 0 and 5 of every
       trial, the second trial onward included.
   * - R4
     - A registered ready input either replaces an untaken word or holds a
       word one edge too long.
     - high
     - Ready inputs drive the output registers' load enables directly.
       ``cfg_in_ready`` is registered, with a two-entry skid buffer.
     - ``test=ready`` with two seeds: random ready patterns on both output
       streams and a scoreboard that expects every word exactly once. A
       planted fault that repeats a taken response fails the bench.
   * - R5
     - With synchronous reset behind a two-flop synchronizer, ``cfg_in_ready``
       and ``set_valid`` still showed 1 at the edge where the logic cleared, and
       a word was lost.
     - medium
     - The handshake outputs are gated by the synchronized reset. A reset lasts
       at least four cycles.
     - ``test=resets``: each reset alone with every valid held high, no
       transfer until release, and an access in the first cycle after it. A
       planted fault that leaves ``cfg_in_ready`` open in reset fails the bench.
   * - R6
     - The hub (64%) and the north band over the east cluster (75%) were packed
       while other regions were nearly empty, and growth from repair and the
       tree would reach 70 to 90%.
     - medium
     - Regions sized at no more than 50% start density, locator moved to the
       east end, trial table and tap staging to the west end, configuration
       engine north of the west cluster.
     - Per-region density after global placement, held by the floorplan check
       in CI.
   * - R7
     - Ranking by margin and then total let a trial with six uncorrectable
       codewords (total 0) beat a trial with one uncorrectable and five
       codewords of 3 errors.
     - medium
     - Rank by uncorrectable count, worst, total, then lower index. With no
       clean trial the best is still sent and ``no_clean_trial`` is set.
     - ``test=ranking``: both trials, a search where every trial has an
       uncorrectable codeword, and an exact tie.
   * - R8
     - Gating the bank clocks per pair ran all 16 write clocks during a
       capture, against the nine-active-bank premise of the IR target.
     - low
     - Each bank's write clock is gated by its own write enable and its read
       clock by its own read select.
     - Workload power run: activity on the bank clock pins, and the IR run with
       the stated macro powers.
   * - C1
     - A capture armed during a search overwrites the banks while they are
       replayed, so later trials are scored on another lane, and the new lane
       index can send a setting to the wrong lane.
     - high
     - ``CAPTURE_ARM`` is refused with BUSY during a search, ``SEARCH_START``
       without a complete capture gets NO_CAPTURE, and the lane index is
       latched at search start.
     - ``test=interlocks``
   * - C2
     - Host accesses and search accesses collide on the single-port trial and
       result tables, losing a write or returning the wrong entry.
     - high
     - The search controller arbitrates each table: search first, the host
       waits, read data only for a granted read. A same-cycle write and read of
       the result table return the new value.
     - ``test=interlocks``: continuous table polling during a search.
   * - C3
     - An abort lowers the request for one core cycle, which the lane
       synchronizer can miss, so the writer completes a capture of two lanes.
     - high
     - After any abort the request stays low for at least eight core cycles,
       as well as until done is seen low.
     - ``test=phases``: cancel and re-arm over a sweep of clock phases. A
       planted fault with a one-cycle low time fails the bench.
   * - C4
     - A core reset in mid-packet leaves the host holding a payload word that
       the parser then takes as a header.
     - medium
     - The interface note states that a packet cut by a core reset is lost in
       both directions and the host restarts from a header. The ports have no
       marker bit, so the block cannot resynchronize by itself.
     - ``test=resets``: core reset in mid-packet, then a fresh command.
   * - C5
     - The score of an uncorrectable codeword was undefined, and its two
       natural readings pick different settings.
     - medium
     - An uncorrectable codeword counts 16 in worst and in total, in the
       ranking, the result word and the reference model.
     - ``test=ranking``: trial A (one uncorrectable and 5, 0, 0, 0, 0) against
       trial B (one uncorrectable and 2, 2, 2, 2, 2); A wins on total.
   * - R9
     - At the frozen outline (52% of the real cell area) the plan's share of the
       spare width put the east end, which holds the locator and the search
       controller, at 68% start density, while the hub came out at 36%.
     - medium
     - The spare width is shared 25:98:67 between the west end, the hub and the
       east end, from each region's placed cell area at 50% density.
     - Per-region density held by the floorplan check in CI; placed densities
       2.2 to 47.8%.
   * - F1
     - The routed read-latency evidence rested on our own timing report, which
       read SS setup 5.6 ps below sign-off's with no known cause, so a read
       stage passed by less than that could fail at sign-off, or the reverse.
     - medium
     - The router's extraction had 7.5% more wire capacitance, and its timer
       took other arcs on cells with several arcs for one pin pair. Our
       reports now read OpenROAD's extraction in OpenROAD's timer, the ones
       sign-off uses, and equal sign-off's slack at every endpoint.
     - Run record *Routed timing against sign-off*; ``make endpoint-slacks``
       with ``scripts/compare_endpoints.py``; the read-latency check.
   * - F2
     - The abstract closed M8 over the whole block, where the block has only
       its supply straps, so the cluster could not route across the strip on
       M8 between them.
     - medium
     - The abstract closes M1 to M7 over the block and keeps only the supply
       straps, as pins, on M8.
     - ``check-abstract`` in ``make signoff-own`` reads the LEF against the
       straps of the final DEF, and fails on the first abstract.
   * - F3
     - The Liberty model was written from ``func`` only, without the bounds
       given by ``-through`` or ``-to``, so the level above had no model of
       scan shift and saw each reset input as a synchronous input.
     - medium
     - A model for each mode and corner. The ``func`` models carry no arc on
       the resets, and the integration notes give the bounds that the level
       above must set. Every boundary arc was compared with the block's own
       timing at SS, TT and FF.
     - Run record *Liberty models against the block's own timing*;
       ``make liberty-check``.
   * - F4
     - Scan shift writes the SRAMs, so their contents are lost after every
       scan test and they draw write power through shift.
     - low
     - Kept, for the reasons in the plan (section Scan). The integration notes
       say what the cluster must do after scan test.
     - Scan shift simulation of the final netlist (no SRAM contents checked);
       integration notes, section Scan.
   * - E1
     - A host reads STATUS in the first cycle after a search without a clean
       trial ends. If ``setting_pending`` rose with ``search_done``, or
       ``no_clean_trial`` came a cycle later, the host would take the search
       as sent, or as clean.
     - medium
     - ``search_done``, ``no_clean_trial`` and ``setting_pending`` all change
       at the edge that writes the last result, and ``setting_pending``
       rises there only after a clean search (interface, Registers).
     - ``test=noclean`` reads STATUS with its header sent in the first cycle
       after search A ends and expects done and no-clean set, pending clear.
   * - E2
     - The host starts a new search at once after a search without a clean
       trial. In release 1.0 ``set_valid`` was 1 then, so ``SEARCH_START``
       was refused with BUSY until the lane took a setting that it should
       not apply.
     - high
     - No setting after such a search, so ``SEARCH_START`` is accepted at
       once (interface, Command outcomes).
     - ``test=noclean`` sends B's ``SEARCH_START`` two cycles after A ends
       and expects OK. It fails on release 1.0 with BUSY.
   * - E3
     - The change made at the port (``set_valid`` gated by the clean state)
       leaves the valid register at 1. With ``set_ready`` low across two
       searches, the hidden bit rises in the next search with the old word,
       and that search reloads ``set_data`` under a valid that was never
       taken.
     - high
     - The valid register loads ``final_write & clean``. The port stays gated
       by reset alone.
     - ``test=noclean`` holds ``set_ready`` at 0 from before A until B's
       setting is taken, checks that no setting appears during or after A,
       compares ``set_data`` and ``set_lane`` in every cycle from A's end to
       the transfer, and expects BUSY for a third search while B's setting
       waits. Planted fault ``valid_ungated`` (the 1.0 load) fails the
       bench.
   * - E4
     - A core reset is asserted in the cycle that writes the last result.
       The valid register and ``search_done`` load in that cycle, so an
       ordering fault would leave a setting or a done search after the
       reset.
     - medium
     - Reset has priority over the load, and the port is gated by reset. The
       specification gives the outcome at that cycle and the ones beside it
       (interface, Core reset alone).
     - ``test=noclean`` measures an uncut search and sweeps the reset over
       the two cycles before and after the last write, checking the last
       entry, the setting and STATUS each time.
   * - E5
     - A search of one trial that is uncorrectable, where the first trial is
       also the last and the best key is loaded and used in neighbouring
       cycles.
     - medium
     - The clean term is the best key's uncorrectable field in the cycle of
       the last write, the term that already gives ``no_clean_trial``.
     - ``test=noclean`` searches trial 9 alone and expects no setting and
       done, no-clean and best index 0 in STATUS. ``test=packets`` has a
       one-trial search without a clean trial.
   * - E6
     - A host cannot tell release 1.1 from 1.0, and so cannot know whether a
       search without a clean trial sends a setting.
     - medium
     - The ID register reads version 2 in bits 15:8.
     - Every run reads ID after power-up and expects version 2, and
       ``test=noclean`` reads it again after a core reset. Release 1.0 fails
       at the first read.
   * - S1
     - After release 2.0, a tool update makes a rebuild place cells
       elsewhere. A metal-only ECO finds its spares by name, and the frozen
       ``base_layers`` check compares it with a start that is the same
       rebuild, so it passes, while the metal fits base layers that were
       never made.
     - high
     - The release commits a digest of the base layers (master, place and
       orientation of every instance, taps, fill and spares) with the
       versions of the tools that placed them. ``make signoff`` fails when a
       rebuild differs, and the ECO method starts only from a matching one.
     - ``check-base-layers`` in the own sign-off, against
       ``views/porphyry_fac.base_layers``. Its self-test fails on a copy with
       one cell moved a site.
   * - S2
     - The revision tie cells are kept, but synthesis passes their constants
       into the ID logic, so the ties drive nothing and every run still reads
       version 2. The fault shows only when a metal-only ECO moves a tie.
     - high
     - Synthesis keeps the tie nets as well as the cells, and the spare stage
       keeps both through repair.
     - ``revision-ties`` on the final netlist forces each used tie to the
       other value and reads the ID, which must change in exactly that bit.
       It fails on a copy whose readers take the constants. See L3.
   * - S3
     - The floorplan check holds the placed layout to 54% and each region to
       50%, and the east end stood at 47.8% placed and 49.3% final. Spares of
       the densest share in the east end fail, and the outline is frozen.
     - medium
     - The spare area is budgeted region by region from the room that the
       check leaves. The east end gets three clusters (6.6 um2), the syndrome
       band's clusters stand next to it, and the distance goal still holds.
     - The floorplan check prints the spare area of each region, and the
       spare check reports counts, areas and largest distances (plan, Spare
       field).
   * - S4
     - Release 2.0's Liberty differs from 1.1's, so keeping the views copies
       the LEF too, and the rebuilt check then compares 2.0 with 2.0. A moved
       pin passes.
     - low
     - The abstract check compares the built LEF with release 1.1's, kept in
       ``views/release_1.1``, header line aside.
     - ``check-abstract-release``. The abstract check's self-test fails on a
       LEF with one pin moved.
   * - L1
     - The first layouts with spares put the east end at 50.2 to 51.1%
       against its 50% limit. Its hold buffers had doubled against release
       1.1: up to four at each data pin of the result SRAM, whose clock the
       repair stages estimated up to 30 ps later than the extracted layout
       gave, and many on scan paths that stepped between clock gates' branches
       with up to 30 ps of skew.
     - high
     - The chains keep each clock gate's flops together, and the result SRAM
       takes its clock beside the clock gate of its write data registers, so
       it runs ahead of them. The east end came to 48.8%, and its hold
       buffers fell from 657 to 124 (307 in release 1.1), the block's from
       4,771 to 3,602 (4,179).
     - ``check-floorplan-final`` in the own sign-off; runs/ record 014.
   * - L2
     - Each spare cluster's tie cell and its output net had one name, which
       the sign-off's netlist reader refused, so the logic, crossing, power
       and gate-level checks could not run.
     - medium
     - The tie net is named ``spare_<cluster>_low``.
     - Sign-off ``structure``, ``rtl``, ``gatesim`` on the final netlist.
   * - L3
     - S2's fault does not appear with our synthesis: a run that keeps only
       the tie cells gives ties that still drive the ID logic, and passes the
       revision run. The net keep itself matched nothing until it searched the
       hierarchy, and the first netlists came out the same either way.
     - low
     - The nets are kept by a hierarchical match. The revision run's failing
       case is a netlist copy with the constants at the readers, the form
       that S2 describes.
     - ``revision-ties-selftest``; runs/ record 014.
   * - L4
     - The first cluster plan left pair channel 4 and the scan ports without
       a cluster. Cells beside that channel, and the scan port buffers on the
       hub's north edge, which feed lane flops, stood 45 to 76 um from a lane
       spare flop against the goal of 45 um.
     - medium
     - Clusters in channel 4 (both domains) and at the scan ports (lane). A
       scan output counts in the core domain, where every chain ends.
     - ``check-spares`` in the own sign-off and on the placed layout in CI.
   * - L5
     - The own Liberty check failed on one arc of release 2.0: the model asks
       0.11 ps more hold of ``cfg_out_ready`` at SS than the block's own
       timing. On that path an AO32 has two inputs of one product term on one
       net, and the model writer gives its output a faster slew than the
       timer does with its rule for inputs that switch together.
     - low
     - The boundary report names such gates on each worst check path, and the
       comparison takes a model that asks at most 0.25 ps more there as a
       known cause. A smaller model value, or pins in different terms, stays a
       mismatch.
     - ``liberty-check``; its self-test has a case for each side of the rule.
       Runs/ record 015.
   * - L6
     - The control unit bench still built without ``revision_id``, expected ID
       version 1 and a setting after every search, and the model's ID
       register read version 1, since ECO 1 patched only the top-level and
       four-state benches. The first CI run of the folded RTL failed there.
     - medium
     - The unit bench and the model follow release 1.1: version 2, no setting
       after a search without a clean trial, and a search of clean trials
       where the reset test needs a waiting setting.
     - ``unit-tests`` and ``model-test`` in CI.
   * - T1
     - The rule said ``results_current`` is unchanged by a ``SEARCH_START``,
       but the gates AND a flop with ``search_done``, which the search
       controller clears when a search is accepted. A STATUS read during a
       second search on the same capture returns 0 where the rule says 1, so
       the bench or the equivalence proof fails.
     - high
     - The bit is ``search_done`` and no ``CAPTURE_ARM`` accepted since that
       search was accepted, so it falls with ``search_done`` when a search is
       accepted. The specification's event table says so.
     - ``test=noclean,then=results``: STATUS during and after a second search
       on the same capture (0, then 1).
   * - T2
     - STATUS bits 15:9 are constant, so the netlist has no STATUS bit 9. Its
       mux is merged into ``push_second[9]``, which also carries ID bit 9 and
       bit 41 of table and capture read data. A term ANDed only with the
       register address forces bit 41 of every entry read from an address
       4k+1.
     - medium
     - The term takes ``net2117``, the response push with address 1 that
       already gates bit 6, and sits between the old driver and the ten queue
       entries. The queue takes ``push_second`` only for a ``REG_READ``.
     - ``test=noclean,then=results``: result, trial and capture reads from
       1, 5, 9 and a random 4k+1 while bit 9 is 1, word for word, each seen
       to catch a flipped bit 41; both equivalence proofs.
   * - T3
     - ECO 1 rerouted one net more than it planned, and the router also moves
       clock trunks. ``[frozen] clock_tree`` compares only the tree's cells,
       places and sinks, so a moved clock wire passes while arrivals change,
       with 11.9 ps of hold at FF and no new cells to repair it.
     - medium
     - ``nets_rerouted`` has the goal of the 14 listed nets and a margin of 6.
       An own comparison shows every clock net's pins and wiring equal to
       those of 2.0. The fallback (other nets held as special wiring) was not
       needed.
     - ``compare-clock-wiring`` (475 clock nets equal) and its self-test (a
       moved wire and a dropped pin fail); hold at FF on the ECO layout.
   * - T4
     - The own checks run on both releases in one ``make signoff``, but the
       revision run and the four-state bench expected ID version 2, the
       control unit bench expected it in seven places, and the spare check
       fails any spare whose inputs leave the tie net.
     - medium
     - The revision run and the four-state bench take the expected ID from the
       ``VERSION`` of the design that they check. The control unit bench is
       patched. The spare check takes the ECO's list of used spares
       (``eco/used_spares.txt``) and holds the rest to the 2.0 rules.
     - ``make signoff`` on both releases; ``check-spares-selftest`` (a spare
       off the tie and off the list fails, a listed non-spare fails);
       ``revision-ties-selftest`` (a VERSION one off fails).
   * - T5
     - With version 3 expected in every run, the new run fails on 2.0 at its
       first ID read, whether or not its STATUS bit 9 checks can fail.
     - low
     - The run is repeated on the RTL of 2.0 with the ID expectation at
       version 2, and every failure line must name STATUS bit 9. A planted
       fault (the flag not cleared by an accepted ``CAPTURE_ARM``) must fail
       the bench.
     - ``eco-bench-release20`` (24 failures, all of bit 9);
       ``eco-fault-selftest``; sign-off ``faults`` with
       ``eco2_arm_kept.patch``.
   * - M1
     - The own proof of the ECO netlist against the resynthesis ended without
       a verdict after 521 s of search: the checker found no partner for the
       spare flop, whose name differs from that of the resynthesized register,
       and so no relation for the ten queue entries that it feeds.
     - medium
     - The proof's copy of the ECO netlist gives the spare flop the name of
       its register (``eco/register_names.txt``), as a pairing hint. The
       checker still proves every next state. The proof then ended
       equivalent in 10 s.
     - ``eco-equivalence``; ``eco-equivalence-release20`` (the netlist of
       2.0 with the same hint is not equivalent); sign-off ``equiv`` and
       ``rtl``.
   * - M2
     - The bench may hold twelve runs, and the new run made thirteen.
     - low
     - The results run follows the noclean run in one simulation, from a new
       power-up (``+test=noclean +then=results``). Standalone it runs as
       ``+test=results`` in the 2.0 and planted-fault targets.
     - Sign-off ``design`` and ``bench`` on the ECO's configuration.
   * - M3
     - The model patch could not change the model's own tests, because the
       patched copy did not hold them, and a first patch created the test file
       anew.
     - low
     - The copy holds ``tests/model``, and the patch changes the ID test and
       adds a STATUS bit 9 test there.
     - The model tests in the patched copy (``eco-model-test``).
   * - M4
     - The detailed router moved four nets that the ECO did not touch
       (``_2068_``, ``_2072_``, ``net2118``, ``u_config._1291_``), by one or
       two tracks near the pins of ``u_config._2635_`` and ``_2659_``, to
       clear the one spacing fault that its first pass found after
       ``net2117`` was routed again in full.
     - low
     - Within the margin of the ``nets_rerouted`` goal (18 of 20). None is a
       clock net, and the endpoint comparison of runs/ record 016 shows every
       endpoint whose slack moved.
     - Sign-off ``frozen``; runs/ record 016.
   * - M5
     - The four-state self-test's case of a wrong version searched
       ``config_engine.sv`` for a text that release 2.0 no longer has, and
       crashed.
     - low
     - The case changes ``VERSION`` in a copy.
     - ``four-state-selftest`` in CI.
   * - M6
     - The clear of ``search_since_arm`` by the core reset cannot be seen at
       the ports: after a core reset no capture is complete, so no search
       starts before an accepted ``CAPTURE_ARM``, which clears the flag
       anyway. A copy of the patched RTL without the reset term passed all 12
       bench runs, and the control unit bench's check of bit 9 after a core
       reset was never seen failing.
     - low
     - The reset term stays, as the specification states the reset value and
       every other register of the band is reset. The bench's checks after a
       core reset catch faults that keep ``search_done`` or bit 9 itself
       high.
     - None: no test at the ports can fail on the flag's reset term alone.
   * - U1
     - The plan let the clock trees take RVT buffers and moved gates where
       the insertion delay allows, while the cluster is to take 3.0 without
       change. RVT BUFx12 and BUFx4 are 26 to 27% slower at SS than LVT, so
       the flop mean would move by 35 to 40 ps at SS. Sign-off times the
       ports from 3.0's own mean and passes, but a cluster balanced to 2.1's
       mean would see ``set_*`` and ``cfg_out_*`` about 35 ps late and lose
       about 15 ps of hold at the ``cap_*`` and ``cfg_in_*`` registers at FF.
     - high
     - Each clock's flop mean stays within 5 ps of 2.1's at SS, TT and FF,
       and the shift port skew bounds at FF stay no tighter than 2.1's.
       Tree changes for power are taken only within these bounds.
     - ``check-clock-bounds`` in the own sign-off, on the routed layout
       against 2.1's table; its self-test fails on a mean moved 6 ps, a
       tighter FF bound and missing lines.
   * - U2
     - The plan took cell power as 59.7 - 37 = 22.7 mW, but
       ``macro_power_mw`` also holds the SRAMs' Liberty power. Cells drew
       12.273 mW in 2.1, and a goal of 0.9 x 22.7 mW would have been met by
       2.1 unchanged.
     - high
     - The baseline is ``power_mw - macro_power_mw`` as measured on 2.1, and
       the goal is 0.9 times that figure. SRAM power is reported apart.
     - The split of run 30 in the plan, section Release 3.0; the goal
       ``cell_power_mw`` committed before the first design change.
   * - U3
     - Locking 2.1's bench makes every older release fail sign-off's
       ``lock``, and a partial fold-in fails too (bench folded without the
       RTL fails at the ID read, ECO targets fail once their patches no
       longer apply).
     - medium
     - The fold-in of ECO 2 (RTL, model, unit and four-state benches,
       ``tb/``, design runs, removal of ``eco/``, its targets, CI steps and
       configuration) is one commit. The README says older releases rebuild
       but fail ``lock``.
     - Sign-off ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``
       and ``faults`` on the folded tree; CI.
   * - U4
     - Fixes judged at placement or CTS miss the clock tree, the extracted
       wires and the repair after global route, which can undo a downsizing
       or add hold buffers back.
     - medium
     - Each fix is accepted only on sign-off's power check of a routed,
       extracted layout. No pre-route estimate was used to rank fixes.
     - Runs records of 3.0, with routed power before and after each fix.
   * - U5
     - ECO 2's planted fault patched ``eco/rtl.patch`` and was listed only in
       the ECO's configuration, so it would have no target once ``eco/``
       left main.
     - low
     - The fault is rewritten against ``rtl/config_engine.sv`` and listed in
       the block's configuration.
     - Sign-off ``faults`` (caught by the ranking run at STATUS bit 9).
   * - P1
     - Without the replica's product registers the tree builder gave the
       core tree 6 to 8 levels where 2.1 had 5 to 6, and the flop means
       came 21.7 ps (``core_clk``) and 10.2 ps (``lane_clk``) later than
       2.1's at SS (run 32). The lane tree moved although its registers did
       not change.
     - high
     - Sink clusters of up to 64 registers within 80 um and SLVT leaf
       drivers bring the core tree back to 5 to 7 levels.
     - ``check-clock-bounds``; runs/ record 018.
   * - P2
     - A tree setting alone holds the means only to a few ps: the global
       route, repair and routing after the tree builder moved the core mean
       by 2.8 ps on one change of constraints, from 4.8 ps inside the bound
       to 7.6 ps outside it (runs 33 and 34).
     - high
     - A clock trim stage measures each clock's flop mean on the extracted
       final wires, at SS, TT and FF in sessions of their own, with the
       first levels of the tree in each threshold voltage, and keeps the
       state nearest the reference at its worst corner. It changes only the
       threshold voltage, so wires and extraction stay valid.
     - ``check-clock-bounds`` on every layout; the trim's log gives every
       state it measured.
   * - P3
     - An SLVT clock buffer gains about four times as much over LVT at SS as
       at FF. A trim judged at SS alone moved ``core_clk`` by 4.0 ps at SS
       and 0.9 ps at FF, and left it 4.8 ps late at FF, 0.2 ps inside the
       bound.
     - medium
     - The trim takes the largest distance over the three corners.
     - ``check-clock-bounds`` at SS, TT and FF.
   * - P4
     - The capture done synchronizer input sets the shift bound of
       ``core_clk`` after ``lane_clk``. With the core mean 3.4 ps later
       relative to the lane at FF, it was 0.09 ps tighter than 2.1's
       34.4 ps (run 33).
     - medium
     - The layout's view of the constraints asks 20 ps more hold of that
       input (``set_min_delay``); sign-off's view keeps its false path.
     - ``check-clock-bounds`` (65.2 ps at FF in run 35).
   * - P5
     - After the replica change, registers on an ungated clock that load
       while holding their value still draw about 0.7 mW in some 190 small
       groups (largest ``u_config.table_data``, 0.077 mW in 2.1), and the
       repair buffers about 1 mW.
     - low
     - Not changed in 3.0: the goal is met with margin by the replica
       change, and each group is small. They are the next causes by size.
     - The power split of the release run (plan, section Release 3.0).
   * - V1
     - Budgets given as shares of the period would give the setting and
       configuration ports 360 and 400 ps at 800 ps, below the
       requirements' 450 and 500 ps. ``set_valid`` took about 351 ps from
       the flop mean at SS in release 1.0's models, which passes 360 ps but
       misses the 320 ps that 450 ps leaves at 800 ps.
     - high
     - The budgets stay in ps. The port paths are laid out by design: a kit
       AND cell at each handshake output's pin, reset branches of their own
       from the synchronizer, setting registers along their pins, the
       response queue's next values formed from registers so that
       ``cfg_out_ready`` only selects. Ending each scan chain toward its pin
       was tried and taken out (Q4).
     - Sign-off ``sdc``, ``slack`` and ``clocks`` at 800 ps; ``make
       port-paths`` gives each group's worst path before and after (plan,
       section Release 4.0; runs/ record 020).
   * - V2
     - Retiring both clocks' insertion bounds would free ``lane_clk`` too,
       although the lane mux stays at 830 MHz and is balanced to 3.0's lane
       mean. A rebuilt core tree moved the lane mean by 10.2 ps at SS in 3.0
       with no lane register changed (P1).
     - medium
     - Only the ``core_clk`` bound is retired. The lane mean stays within
       5 ps of 3.0's at SS, TT and FF, and the shift bounds at FF no tighter
       than 2.1's. The clock trim stage trims only the lane tree.
     - ``check-clock-bounds`` with 3.0's lane means as its reference; its
       self-test fails on a lane mean moved 6 ps.
   * - V3
     - ``scan_in`` is timed on ``lane_clk``, so a budget given as a share of
       each port's own clock would mean 602 ps where 400 ps was meant.
     - low
     - The scan ports keep 500 ps in ``func``.
     - Sign-off ``sdc`` at 800 ps.
   * - V4
     - The goals of 36,000 placed cells and 5,340 um2 were set for 2.0 with
       the product registers that 4.0 may restore, and the power goal alone
       would let 4.0 give back all of 3.0's saving unseen.
     - low
     - The area goals are restated from the 800 ps trial before the first
       change run, and the energy a cycle is reported against 3.0's with
       each register group that comes back.
     - The goals' commit (ahead of run 38); the power split of the release
       run.
   * - Q1
     - Without the response queue change, synthesis took the pop as the
       carry-in of the pop count's increment, so ``cfg_out_ready`` passed
       four AND cells to the count and its routed path kept +4.3 ps of the
       270 ps budget (run 39).
     - medium
     - The queue's next values (pop count, read pointer, output valid and
       the output clock gate's enable) are formed from registers alone and
       ``cfg_out_ready`` selects between them.
     - ``make port-paths`` (+25.7 ps on ``cfg_inputs`` in run 44); the
       control unit bench and the locked bench unchanged.
   * - Q2
     - The lane tree's first level served both the capture write gates in
       the south band and the 16 bank write gates at the SRAM pins, so
       layouts that differed only in core cells moved the lane flop mean by
       up to 20 ps, and the clock trim could not bring it back at FF
       (10.3 ps late in run 40).
     - high
     - The bank write gates leave the lane tree before it is built and take
       their clock beside the capture write gate of their SRAM's data
       registers; the lane tree's root stands beside the ``lane_clk`` pin.
     - ``check-clock-bounds`` on every layout (0.5 ps from 3.0's lane mean
       in run 44); runs/ record 020.
   * - Q3
     - An inverter and a net of the same name (``port_reset_setting``) made
       the timer read the net's extraction nodes as pins of the instance
       and drop them (run 40's final extraction).
     - medium
     - The inverters are named ``port_reset_inverter_*``, apart from their
       nets.
     - The routed timing reports of runs 41 onward read the extraction
       without that message.
   * - Q4
     - Ending each scan chain toward its ``scan_out`` pin did not shorten
       the east chains' last hop: their core flops lie wholly in the east
       end, 138 to 172 um from the pin, and the worst ``scan_out`` path
       moved from +57.9 to +58.6 ps (runs 37 and 38).
     - low
     - The change was taken out. The scan outputs keep +76.2 ps (run 44).
     - ``make port-paths``.
   * - Q5
     - Taken off the lane tree but left at the SRAM pins, each bank write
       gate drove the wire back to the SRAM with 389 ps of slew at SS and
       clocked the SRAM 30 ps late at FF. Sign-off's ``electrical`` check
       failed, and hold repair at the SRAM inputs took about 2,000 more
       buffers, so the layout had 37,593 placed cells and 5,215.2 um2 against
       goals of 35,500 and 5,110 um2 (run 42).
     - high
     - The bank write gate stands beside the capture write gate with a
       BUFx12 of its own that drives the wire to the SRAM's clock pin.
     - Sign-off ``electrical`` and ``goals`` on the release run; the core
       flop mean of run 44 (225.4 ps at SS) against run 42's 241.4 ps.
   * - Q6
     - The plan let each handshake output's reset gate drive its pin
       directly, but sign-off's electrical check wants a port buffer on every
       port; with the gates' nets kept from repair it failed on the three
       handshake outputs (run 42).
     - medium
     - The gate stands at the pin and drives it through the port buffer.
       ``set_valid`` keeps +110.2 ps, ``cfg_in_ready`` +93.6 ps and
       ``cfg_out_valid`` +91.1 ps at SS (run 44).
     - Sign-off ``electrical``; ``make port-paths``.
   * - Q7
     - The inverters on the core reset synchronizer's second stage were
       placed beside their loads, since repair leaves that net alone: the
       net had 25 fF and the flop 75 ps, and ``cfg_in_ready`` fell to
       +49.8 ps (run 43).
     - medium
     - The inverters stand beside the synchronizer's flop.
     - ``make port-paths`` (+93.6 ps in run 44).
   * - Q8
     - The core flop mean has no bound in 4.0, and the first layouts at
       800 ps put it 21 ps later than 3.0's at SS (241.4 ps in run 42), which
       a cluster balanced to 3.0 would see on every core port.
     - medium
     - Not bounded. The mean is reported at three corners beside 3.0's in
       the integration notes; with the bank write gates off the SRAM pins it
       came back to within 4.9 ps of 3.0's at SS (run 44), but a trunk
       buffer more took it to 248.9 ps in run 47. A single-load buffer on
       the core trunk is now taken out, and the release layout is 2.8 ps
       earlier than 3.0's at SS (run 49).
     - ``check-clock-bounds`` reports it as information.
   * - Q9
     - The spare flops are left free for the tree builder, which refuses
       kept sinks, so repair may size them. At 800 ps the placement repair
       took two of them, each driving a long scan wire, to SDFHx2, and the
       spare check failed on the mix (run 45).
     - medium
     - Each repair stage keeps the spare flops from sizing while it runs
       and frees them after it.
     - ``make check-spares`` in the own sign-off (every spare on its
       master).
   * - Q10
     - The delay-annotated replay of the glitch estimate starts some
       registers and latches unknown, which the scan preamble flushes from
       the registers but not from the SRAMs. On run 44's layout the result
       SRAM was read during the preamble with an unknown write enable and
       kept 14 unknown read data bits through the window, and the estimate
       stopped; 3.0's layout and run 49's read a known word later in the
       preamble and ran through. The zero-delay replay has none.
     - low
     - Not fixed: whether a layout's replay runs through depends on its
       scan order. Five nanoseconds of settling before the stimulus did not
       remove the unknown values. The estimate refuses unknown pins, so a
       layout that keeps them gets no figure rather than a wrong one.
     - ``make glitch-power`` (stops with the unknown pins named); runs/
       record 020.
   * - Q11
     - The own Liberty check allowed the model's least period of a clock
       1 ps from the block's own, for the lockup latch path. On run 49's
       layout the model asked 1.82 ps (TT) and 1.57 ps (FF) more on
       ``core_clk``: the block's own figure is 570.33 ps at TT with
       reconvergence pessimism removal and 577.82 ps without it, and the
       model writer's 572.15 ps lies between.
     - low
     - A model period above the block's own is a known cause only up to the
       block's own figure without reconvergence pessimism removal, which
       the boundary report now gives; a model below the own figure, or a
       report without that bound, still fails.
     - ``make liberty-check`` and its self-test (four new cases, three of
       them failing).
   * - W1
     - The derivative's core is at 60.0% utilization and 5.3:1
       (10,504.7 um2 over 305.856 x 57.24 um), where requirement 7 asks
       about 6:1 from 52%. At this height 52% needs a core at least
       352.944 um wide, so no shorter strip of this netlist meets it.
     - high
     - The derivative's outline is the second cluster floorplan's. The base
       alone answers requirement 7 and keeps its layout, and the README and
       the integration notes say for each product which outline it
       answers, and that the derivative does not meet requirement 7's
       figures by design.
     - README and integration notes of release 5.0; the base's sign-off
       with its own die goal (22,046 to 22,047 um2).
   * - W2
     - CI took 1,078 s at 4.0 against a 20-minute aim. A second layout leg
       (floorplan to placement, ``--early``, floorplan and scan check,
       equivalence) does not fit in the 122 s left, and without it a
       landing can break the derivative's regions, pins or chains unseen.
     - medium
     - CI runs the derivative's layout leg (``ci-compact``) from the shared
       synthesis, beside the base's, in parallel where the cores allow, and
       reports its time against the aim.
     - CI of the release commit; its time in the README.
   * - W3
     - Both products' views carrying the cell name ``porphyry_fac`` would
       put two MACROs and two GDS structures of one name into a chip or
       library that holds both, and one kind of cluster would get the
       other's outline.
     - medium
     - The derivative's hand-off views are named ``porphyry_fac_compact``
       (LEF, Liberty, GDS top, netlist, SPEF), written from its build by
       renaming only (``scripts/rename_view.py``,
       ``scripts/rename_gds.py``).
     - ``views/compact`` compared by sign-off's ``rebuilt``; the rename
       scripts' self-tests (24 and 6 cases); integration notes.
   * - W4
     - Bounding the derivative's lane mean against 4.0's (175.8 / 130.2 /
       105.5 ps) would let 180.8 / 135.2 / 110.5 ps pass, 5.7 / 5.3 /
       5.8 ps from the 3.0 means that the lane mux is balanced to.
     - low
     - The derivative's lane mean is held within 5 ps of 3.0's, as the
       base's is: both layouts use one reference and one clock trim.
     - ``make check-clock-bounds LAYOUT=compact`` and its self-test.
   * - W5
     - The M8 supply straps run along the strip, so each is 47.952 um
       shorter in the derivative and the obstructions shrink. An abstract
       check written as "only outline and pin x differ" fails a correct
       layout, and one that skips supplies misses a lost strap.
     - low
     - The derivative's abstract check compares with 4.0's the signal
       pins' names, order, edges, layers and shapes, and the straps'
       count, layer, width, y positions and end margins. Strap lengths and
       obstructions follow the outline.
     - ``make check-abstract-release LAYOUT=compact``; the abstract
       check's self-test (23 cases, with a moved, missing, relayered or
       reshaped pin and a missing or moved strap that fail).
   * - Y1
     - The flow's unit regions were taken to let other cells share their
       room. They fence them out: a region over the east cluster's south
       band and channels sent every capture writer and crossbar cell of
       pairs 4 to 7 west of the hub, and one over the hub sent the
       crossbar's output stage there too (run 53).
     - medium
     - The derivative's regions cover only the syndrome band and the east
       end (syndrome unit and locator together) and the setting and
       configuration bands. The search controller has no region but its
       setting band. The placement script's comment says what a region
       does.
     - Region densities in the floorplan check of both layouts; runs/
       record 022.
   * - Y2
     - In the derivative the least hold slack from ``core_clk`` to
       ``lane_clk`` in shift at FF was 20.7 ps against 2.1's 32.5 ps, on
       ``scan_en`` to two lane spare flops 34 ps from its input buffer. The
       layout constraints false-path that hold (``scan_en`` is 0 in
       ``func``) and the repairs keep the spare flops, so an inter-clock
       hold uncertainty did not reach it, with or without the spare flops
       freed (runs 55, 56).
     - medium
     - In the derivative the hold repairs give ``scan_en``'s paths to
       ``lane_clk`` registers a 36 ps minimum delay and free the spare
       flops while they run. The base runs its commands unchanged.
     - ``make check-clock-bounds LAYOUT=compact`` (44.2 ps in run 57).
   * - Y3
     - The own clock insertion report took one launching register an
       output, so the core reset synchronizer's second stage, 0.5 ps from
       the worst on ``cfg_in_ready`` at SS, counted at TT and FF only (161
       and 160 port registers), and it counted the synchronizers' first
       stages, which no port budget times.
     - low
     - The report takes every register in an output's fanin and leaves out
       paths under a delay exception. It counts 160 ``core_clk`` and 525
       ``lane_clk`` port registers at every corner on 4.0's layout, the set
       that sign-off lists, and no skew or mean moves.
     - ``make integration-selftest`` (a small case whose port registers
       must come out exactly).
   * - Y4
     - Review row Q10 left the glitch replay stopping on a layout whose scan
       preamble leaves SRAM read data unknown.
     - low
     - The RTL run saves every SRAM word and read-data register at the
       window's first edge, and both replays load them before recording
       and compare them with the RTL at the first sample. Words that the
       RTL leaves unknown are loaded as 0.
     - ``make glitch-power-selftest`` (9 cases, with a planted unknown
       state and a planted SRAM difference); run 44's layout, rebuilt from
       its commit at four threads, stopped before and gave a figure after.
   * - Y5
     - The core flop mean has no bound and moves with the layout: 217.7
       to 248.9 ps at SS over six 4.0 layouts, and 204.1 ps in the
       derivative, whose core tree is shorter.
     - low
     - Not bounded. The port budgets count from each layout's own mean,
       sign-off's ``clocks`` check holds the port registers near it, and
       the Liberty models carry it, so each product's views give its own
       figure to the cluster. The integration notes give both products'
       means at SS, TT and FF.
     - ``make check-clock-bounds`` prints the core means of each layout;
       integration notes, section Release 5.0.
   * - Y6
     - The release run of 4.0 ran ``make signoff`` in a checkout where
       sign-off found no lock, so ``lock`` was not applicable there.
     - low
     - The release of 5.0 runs ``make signoff`` and both ``--release`` runs
       from one clean checkout beside the lock.
     - runs/ record 023 (run 59).
   * - G1
     - ``cell_power_mw`` is a mean over the workload run, whose length
       follows the handshakes, readback and idle time; only trial cycles
       are bounded. A change that stretches the capture handshake or
       readback by 10% while the replica idles lowers the mean by about
       4.5% with no energy saved.
     - medium
     - Each product has a goal ``workload_ns`` at most its 5.0 figure
       (27,694.8 ns), beside ``cell_power_mw``.
     - Sign-off's ``goals`` on both 6.0 products.
   * - G2
     - The goal is at TT, where cell leakage is about 0.04 mW. SLVT cells
       lower TT power and raise hot leakage; in 4.0 nine more points of
       SLVT cost +0.164 mW at SS, 100 C (+68%).
     - medium
     - Cell leakage at SS, 100 C stays at or below each product's 5.0
       figure (0.404 and 0.405 mW) on every final layout, and the SLVT
       share is reported beside 5.0's 16.7%.
     - ``make check-leakage-hot`` in the own checks of both products, with
       its self-test (a figure above the bound, a missing or doubled
       figure, a figure at TT, no SLVT share).
   * - G3
     - The base's glitch figure of run 49 was made before the replay loaded
       the SRAM state; a bound on it would compare two methods.
     - medium
     - Both 5.0 layouts were estimated again with today's replay before the
       first change, twice each, and 6.0 is held to those figures.
     - ``make glitch-power`` on both 5.0 layouts (run 60: +1.884 and
       +1.685 mW, both repeats equal) and on both 6.0 layouts (run 70:
       +1.946 and +1.980 mW, above 5.0's; open, runs/ record 024).
   * - G4
     - Gating by the condition that makes the data used differs from
       gating by the register's own load condition:
       ``u_config.u_input.input_data`` loads ``cfg_in_data`` in every
       cycle, and an enable from a port into a clock gate takes the gate's
       early clock out of the 270 ps budget.
     - medium
     - Each group is gated by its own load condition, or where 5.0 loads a
       register in every cycle, by the cycles in which the loaded value
       can differ from the held one. No enable comes straight from a port,
       a synchronizer or the reset synchronizer; ``input_data`` and the
       groups loaded from ports stay ungated.
     - Each gate's assertion in its unit bench, which compares the gated
       group with a copy kept by 5.0's rule on the ungated clock, and
       which was seen to fail on a wrong enable for every gate; sign-off's
       ``slack`` and ``clocks`` on the port budgets.
   * - G5
     - The integration notes give the cluster reset bounds with 0 to 0.9 ps
       of margin on the block's own delays. A re-placed 6.0 moves those
       paths, which have about 630 ps of slack at sign-off's 0.8 ns bound,
       and the cluster's bound fails unseen.
     - medium
     - Each reset input's own delay stays at or below its product's 5.0
       figure at SS, TT and FF. Power recovery leaves the cells from the
       reset ports to their synchronizers.
     - ``make check-reset-inputs`` in the own checks of both products, with
       its self-test (a delay 0.1 ps over, a missing port or corner, an
       unreadable figure). It failed on runs 66 and 69 and passed on run 70
       (rows K5 and K6).
   * - K1
     - The router's own power recovery after the last setup repair changed
       no cell at a setup margin of 10 or 0 ps (run 62).
     - medium
     - A stage of the flow takes logic cells with setup slack to spare to
       higher threshold voltages of the same footprint on the extracted
       layout, one at a time, with the setup margin, hold, slew and
       capacitance checked for each.
     - runs/ record 024 (runs 63 to 66).
   * - K2
     - A clock gate for a group with a synchronous reset needs the reset in
       its enable, and the reset synchronizer's output may not drive one
       (G4). With a registered reset, the response queue's ``pushed``
       counts took their reset one edge late and let ``cfg_out_data``
       load in the first reset cycle while ``cfg_out_valid`` was 0.
     - medium
     - The gated groups take their reset from ``gate_reset``, a register of
       the synchronized reset in the search controller and in the
       configuration engine, and reach their reset values at the second
       edge of a reset, which lasts at least four cycles. ``pushed`` stays
       on the ungated clock.
     - The unit benches' gate assertions, which skip reset cycles; the
       locked bench, the four-state reset runs and both equivalence proofs
       on the gated RTL.
   * - K3
     - The clock trim held the core tree to 5.0's mean once the bounds file
       gave it one, and took the base's core tree to SLVT and RVT at its
       third and fourth levels for a 3.4 ps gain, inside the 5 ps bound.
       That cost 3.8 ps of setup slack in the replica, and with the trim
       after the recovery the base missed setup at SS by 5.9 ps (runs 64,
       65).
     - medium
     - The trim runs before the recovery, and keeps a tree built within
       3.5 ps of its reference at every corner.
     - ``make check-clock-bounds`` on both products; runs/ record 024.
   * - K4
     - A recovered driver's weaker output took a net beside the ones it
       checked over the 320 ps slew limit (three pins at SS in the
       derivative's run 65, 334.8 ps).
     - medium
     - A swap stands only if the nets that the cell drives stay under
       288 ps, and drivers named by a slew or capacitance check afterwards
       go back; any limit missed then stops the flow.
     - Sign-off's ``electrical`` on both products.
   * - K5
     - Recovery took the cells of port paths to higher thresholds, within
       the setup margin: ``set_valid`` lost 51 ps of slack in the
       derivative (run 67), and the port timing of the views moved.
     - medium
     - Recovery leaves every cell between a port and the first or last
       register.
     - ``make port-paths`` on both products (run 70: ``set_valid`` +114.7
       and +87.9 ps against +112.7 and +90.7 ps in 5.0 (runs 49 and 57), flow's timer).
   * - K6
     - Hold repair at the clock tree stage padded the reset inputs against
       estimated clocks, so ``core_rst_n`` took 181.1 ps inside at SS on
       the base against 168.0 ps in 5.0 (run 66), with 39.1 ps of hold
       slack left at FF on the final layout. The ECO stage timed the ports
       from a mean taken before the extraction was read.
     - medium
     - The ECO stage reads the constraints after the extraction, takes back
       hold buffers next to each synchronizer while the input keeps the
       hold margin and 5 ps, and gives the last one a lower threshold where
       hold allows.
     - ``make check-reset-inputs`` on both products (run 70: every delay
       at or below 5.0's).

   * - H1
     - A goal of +13 ps worst setup slack at SS is more than the recovery
       keeps. The recovery swaps a cell only where its paths keep 13 ps in
       the router's timer, but gives cells back only on paths below the
       lesser of 10 ps and the slack before recovery, less 0.5 ps (about
       9.5 ps), and that timer reads up to 0.6 ps above sign-off. The
       derivative stands at +12.8 ps in sign-off (run 71), so it would
       miss such a goal with no cause to remove and no method to close it.
     - high
     - Worst setup slack at SS at least +9 ps in sign-off on both
       products, which the recovery's margin keeps. The stricter bound is
       held on the configuration port group alone, at 5.0's figure less
       5 ps (+25.7 ps base, +25.2 ps compact).
     - Sign-off's ``slack`` on both products (run 76: +12.8 and +12.6 ps)
       and ``make port-paths`` (+35.0 and +32.1 ps from run 76 on); the
       release run 81.
   * - H2
     - The setup fix places the base again, and a change of placement
       alone moves glitch power by more than the base's 0.062 mW over
       5.0. The two 5.0 layouts of one netlist differ by 0.17 mW in the
       replica alone, and run 67 moved the two products in opposite
       directions. A glitch attempt measured on 6.0's layout would be
       voided by the re-placement that follows it.
     - medium
     - The steps go in order: an RTL change if any, then the setup fix,
       then the glitch attempts, each measured on the layout that the
       step before it left. The setup fix may not raise cell power plus
       glitch power.
     - The glitch figure of each step's layout in runs/ record 026. The
       setup fix (run 76) lowered both cell and glitch power on both
       products.
   * - H3
     - Undoing the recovery cannot close the derivative's 0.295 mW of
       glitch power over 5.0. Its layout before recovery already had
       +1.890 mW, and giving back the swaps of run 63 costs about 0.40 mW
       of cell power, which is more than the 12.63 mW goal leaves. The
       plan also kept 6.0's RTL while allowing an RTL change, though one
       synthesis serves both products.
     - medium
     - The plan states that undoing the recovery is not a way to close
       the gap. The RTL stays 6.0's unless the glitch comparison gives a
       reason, and an RTL change comes before both layout fixes.
     - ``make glitch-compare`` net by net in runs/ record 026, which gave
       no reason for an RTL change. None was made, so the unit benches,
       equivalence proofs and the locked bench that it would need were
       not rerun for it.
   * - H4
     - Sign-off leaves rows with keys other than its own checks to the
       project and prints nothing for them, so a row ``glitch_power``
       would be skipped and ``--release`` would pass while the item is
       open. Two rows of one key would fold into one, and a key with a
       colon (``porphyry_fac_compact:glitch_power``) stops every sign-off
       run of that product with an error, CI's included. The own checks
       of ``make signoff`` did not measure glitch power at all.
     - medium
     - One row a product and item, keyed without a colon and giving its
       figure and cause (``glitch_power_compact``). ``make signoff``
       estimates glitch power on each final layout, reports a miss with
       its row as open, and fails a miss without a row. The README says
       that the specification's targets are signed off and which goal of
       the power work is open.
     - ``make check-glitch-power`` in the own checks of both products,
       and its self-test ``check-glitch-power-selftest`` (15 cases, among
       them a figure over its bound with and without a row, a missing
       table, no total row, a doubled total, an unparsable figure and
       another header). Sign-off stopped with an error on a row
       ``porphyry_fac:lock`` and printed nothing for the project's own
       rows. ``make signoff`` in the release run 81.
   * - H5
     - The recovery left the logic of port paths but not their first and
       last registers. Once the fix takes the configuration port group
       above 13 ps, the read pointer register, an SLVT SDFHx1 there,
       becomes a candidate. Its setup at SS is 21.4 ps at SLVT and
       36.5 ps at RVT, so one swap can take the group back below 5.0's
       figure less 5 ps on every build, and the models' port arcs move
       with it.
     - medium
     - The recovery also leaves the first and last registers of every
       port path.
     - ``make port-paths`` on both 6.1 products after recovery (+35.0 and
       +32.1 ps from run 76 on); the release run 81.
   * - J1
     - Read beside 5.0's, 6.0's configuration port path had lost 24.7 ps
       (run 72). The router's sizing of all cells before detailed routing
       took the port buffer from the SLVT that the placement repair had
       given it to RVT (10.5 ps), and the pop count register from an
       SDFHx1 to an SDFHx2 RVT, whose setup is 4.9 ps more than 5.0's
       endpoint. That sizing takes paths that meet to higher thresholds
       and keeps only its own margin (14.5 ps on its estimate there). The
       other 9.4 ps come from synthesis, which put the port into the
       carry chain of the pop count's increment.
     - medium
     - The 34 configuration port buffers, the logic behind them and the
       registers that they reach take SLVT at the placement repair and
       again after the router's setup sizing, and the port buffers are
       kept from later sizing (J2, J3). The 9.4 ps of the logic's
       structure is not taken back. Other port paths keep the router's
       sizing within their budgets.
     - ``make port-paths`` (+35.0 ps base and +32.1 ps compact from run 76
       on, against +25.7 and +25.2 ps); runs/ record 026.
   * - J2
     - Keeping the whole cone from sizing from the placement repair on
       froze its logic at the placement's sizes. The derivative's path
       lost 30 ps in an AND2x2 with 9 loads (37.2 ps) where 6.0 had an
       AND2x4, and its configuration port group fell to +17.7 ps (run 74).
     - medium
     - Only the port buffers are kept from sizing. The rest of the cone
       is given SLVT again after the router's setup sizing.
     - ``make port-paths`` on the derivative (+32.1 ps in run 76).
   * - J3
     - With the cone swapped after the router's setup sizing and no cell
       kept, the router's hold repair that follows took the derivative's
       ``cfg_out_ready`` port buffer back to a BUFx2 at RVT (28.6 ps), and
       its configuration port group stood at +22.2 ps (run 75).
     - medium
     - The 34 port buffers are kept from sizing from the placement repair
       on.
     - ``make port-paths`` on the derivative (+32.1 ps in run 76).
   * - J4
     - The recovery left the syndrome unit and the locator by instance
       name (run 67), but not the repair and hold cells at the top level
       in their paths. A slower repair inverter delays one input of an XOR
       or adder and not the others, and the comparison with the recovery
       undone put 0.083 mW (base) and 0.044 mW (compact) of those units'
       glitch power on the recovery.
     - medium
     - The recovery also leaves the 124 cells of the base and 170 of the
       derivative that the glitch estimate counts with those units, by the
       unit that a cell drives or else the one that drives it. Glitch
       power fell 0.044 and 0.052 mW for 0.004 and 0.007 mW of cell power
       (run 77).
     - ``make glitch-power`` and ``make glitch-compare``; runs/ record 026.
   * - J5
     - A recovery rule that refused a swap widening the spread of input
       arrivals at a combinational load by more than 2 ps at SS (run 78)
       lowered glitch power by 0.052 and 0.025 mW. It refused 5,217 and
       4,604 trials, and sign-off's cell power rose 0.081 and 0.082 mW,
       so cell power plus glitch power rose.
     - low
     - Not kept. The recovery is run 77's, and the derivative's glitch
       power stays open under ``glitch_power_compact`` (H4).
     - runs/ record 026. Run 79 repeated run 77's recovery on the same
       databases and gave the same final layouts.
   * - J6
     - The derivative's ``set_ready`` path carries two hold buffers
       (``hold7425`` and ``hold8586``), which take 70.1 ps of setup at SS,
       and keeps 43.5 ps of hold slack at FF against the 10 ps margin.
       Without ``hold8586`` about 31 ps would be left. The ECO stage takes back padding only on the reset inputs
       (K6), so padding placed against estimated clocks stays here.
     - low
     - Left as is, since the budget holds (+76.3 ps at SS against
       +143.6 ps in 5.0).
     - ``make port-paths``; the port groups in the integration notes,
       section Release 6.1.
   * - J7
     - The configuration reset inverter stands beside the reset
       synchronizer's second stage, as row Q7 places it, and in the base's
       6.1 layout that flop lies 140 um from the configuration port gates.
       The base drives an unbuffered 193 um net (92.5 um in 5.0), and the
       derivative's repair split the net with a buffer, which costs about
       52 ps on ``cfg_in_ready`` and ``cfg_out_valid``.
     - low
     - Left as is, since the budgets hold (+77.7 and +70.4 ps on the base,
       +50.7 and +53.3 ps on the derivative at SS).
     - ``make port-paths``; the port groups in the integration notes,
       section Release 6.1.
   * - J8
     - Sign-off does not read the project's own rows, so a row
       ``glitch_power_compact`` with no reason, or given twice, would hold
       the item open unseen.
     - low
     - The own check reads its row itself. It fails a row without a
       reason, a row given twice, and a row left while the figure is
       within its bound.
     - ``check-glitch-power-selftest`` (a row without a reason and a row
       left within the bound fail). A row given twice has no case there.
