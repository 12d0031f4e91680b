Isernia-CTJ design review
=========================

The specification was reviewed before design work by reviewers who had no
part in writing it and who worked from the requirements and the
specification alone. Findings R1 to R18 come from that review, and C1 to C4
from a second reading of the same text. The fixes for C1 to C4 changed the
architecture, so they were reviewed again by a reader given only the
requirements and the changes, and D1 to D5 are that review's findings.
RV1 to RV5 come from a reading of the signed-off repository (documents,
constraints, flow, run records and the layout picture, with nothing run).
SG1 to SG5 come from a review of the speed grade's plan by a reader given
the requirements, that plan, its locked limits and the released block.
EC1 and EC2 come from a review of the metal-only change of release 1.2 by a
reader given the requirements, the change's plan and the released block
(RTL, documents and netlists, read only). CD1 to CD4 come from a review of
the compact derivative's plan (doc/specification.rst, section Compact
derivative isernia_compact) against the requirements and release 1.2's
released layout. RS1 to RS7 come from a review of the full-layer respin,
release 2.0 (doc/specification.rst, section Full-layer respin, release 2.0),
by a reader given the requirements and that change.
Each row gives the failing case, its
severity, the fix or the reason for none, and the run that covers it. Bench
runs are named by their ``+test`` argument, and layout runs are recorded in
runs/. A row is closed once its covering run has passed; the status names the run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An overflow near the end of the build part is seen only after the
       first bitmap words have overwritten staged values, so the rebuild
       inserts bitmaps as values. Values still in the hasher carry the old
       key, and indices that were never staged hold old data.
     - serious
     - ``s_build_tready`` stays low after the build part until the inserts
       have finished and no overflow is pending. The hasher is flushed on
       overflow, a 512-bit vector marks the staged indices, and the bitmap
       banks are cleared before bitmap words are taken.
     - ``rebuild``, with an overflow forced on one of the last entries and
       bitmap words sent at once
     - closed (sign-off run full2)
   * - R2
     - Nine copies of one value fill both of its buckets under any key, and
       a key of zero puts all values in bucket 0, so the table overflows
       after each rebuild and ``s_build_tready`` stays low for ever.
     - serious
     - The key step is a product with a nonzero constant, so the key is never
       zero. A programmed key of zero is refused. After eight rebuilds the
       load is marked failed and the probe rows carry the flag.
     - ``rebuild``, with duplicate values and a write of a zero key
     - closed (sign-off run full2)
   * - R3
     - A rebuild or a ring write changes the key while values are in the
       hasher, so entries are stored or looked up under a mixture of keys and
       silently fail to match.
     - serious
     - An active key is copied from the programmed key at each start command
       and changes only while the hasher is empty.
     - ``key_midload``
     - closed (sign-off run full2)
   * - R4
     - A second load that starts while probing stages a build value into a
       bitmap bank that a group still reads, and keeps the fill counts and
       translation words of the first load.
     - serious
     - A load begins with a start command, taken only when the probe side is
       idle. Fill counts, staged indices, bitmap banks and translation banks
       are cleared for each load.
     - ``two_joins``
     - closed (sign-off run full2)
   * - R5
     - Way 0 of a bucket still holds a value of the previous join with a fill
       count of 0. A comparison of all four ways matches it and returns
       another code's bitmap.
     - serious
     - Lookups compare only the ways below the fill count.
     - ``two_joins``, with a value that leaves the build dictionary
     - closed (sign-off run full2)
   * - R6
     - Valid bits behind a closed clock gate keep their state through a core
       reset and release a stale group.
     - serious
     - The clock gate wrapper ORs the synchronized reset into its enable.
     - ``core_reset``, and the four-state reset simulation
     - closed (sign-off run full2)
   * - R7
     - Counted in edges, output valid comes at E8, not E7, and a group
       without a match would skip the bitmap stage and leave early.
     - serious
     - The latency is 8 by edge count, and each group leaves at E8 or later,
       in order.
     - ``latency``, for matched and unmatched groups
     - closed (sign-off run full2)
   * - R8
     - A group holds its slot for 7 cycles, which bounds the rate at 4 × W / 7
       codes per cycle. With two stages added for wire at 8 groups the bound
       falls to 3.56, below the hot-code goal, and at 4 groups it is 2.29,
       below 2.5.
     - serious
     - ``WINDOW_GROUPS`` is at least the residency, with one more group for
       each added stage. The goals need 8 groups or more.
     - ``workload`` and ``hot``, with the reference model's table for 4 to 12
       groups
     - closed (sign-off run full2)
   * - R9
     - Picking the oldest of 32 rows, multiplexing its word, comparing it
       with all rows and marking the served rows takes about 1,150 ps in RVT
       at SS against 913 ps.
     - serious
     - The loop is shortened before the RTL, by a same-word bit for each
       pair of rows or by picks for each lane and bank followed by a four-way
       pick, and it uses low-threshold cells.
     - Placed timing run, setup at SS
     - closed (sign-off run full2)
   * - R10
     - The path from the arbiter to a macro address with five hold buffers
       is about 1,080 ps derated.
     - serious
     - These paths get no hold buffers, since their shortest path is about
       170 ps at FF, and the arbiter uses low-threshold cells.
     - Placed timing run, setup at SS and hold at FF after the clock tree
     - closed (sign-off run full2)
   * - R11
     - Power straps of 0.080 µm are not in the width table, and a strap wider
       than 0.032 µm needs 0.072 µm of spacing, so a chip wire on the
       neighbouring reserved M7 track becomes illegal.
     - serious
     - M7 straps are 0.032 µm wide, one to a free track. M6 straps are 0.160
       or 0.288 µm, and the tracks they clear count in the share.
     - Router's DRC and the per-layer track count on the routed block
     - closed (sign-off run full2)
   * - R12
     - The locked ceiling of 100,000 cells is twice the estimate of 50,000.
     - serious as raised
     - None. The ceiling is set at twice the estimate because synthesis
       settings alone move the count by half. The estimate remains the figure
       that ``WINDOW_GROUPS`` is set against.
     - Cell count of the first synthesis, in runs/
     - closed (sign-off run full2)
   * - R13
     - The outline was given without a derivation from the cell and macro
       areas, so the utilization at the first synthesis could miss the 50%
       start.
     - minor
     - The outline is derived from the cell estimate and the macro area at
       50% utilization, and the first synthesis fixes it.
     - Floorplan check
     - closed (sign-off run full2)
   * - R14
     - ``scan_en`` is held constant in both modes, which the sign-off rejects
       for an inserted enable.
     - minor
     - ``scan_en`` is 0 only in ``func``, and free and timed in ``shift``.
     - Early sign-off run in ``func`` and ``shift``
     - closed (sign-off run full2)
   * - R15
     - A load cut by a core reset passes as complete, beats of the wrong
       phase and probe codes of another partition have no rule, and build
       codes can alias.
     - minor
     - A start command opens each load. Wrong-phase beats are dropped and
       counted, build codes carry the partition in [13:9] with [15:14] zero,
       and probe codes of another partition return the partition-error flag.
     - ``protocol``
     - closed (sign-off run full2)
   * - R16
     - A ready that falls only at the window limit, and a single output
       register behind a registered ``m_result_tready``, each lose a beat.
     - minor
     - Registered readies count the beat accepted in the same cycle, and the
       output slice has two entries.
     - ``backpressure``, with random ``m_result_tready``
     - closed (sign-off run full2)
   * - R17
     - A ring reset in the middle of a toggle handshake writes zero into a
       core register.
     - minor
     - A four-phase handshake with idle reset values on both sides, and the
       core takes the configuration as a whole. The interface states what
       each reset alone does to the configuration.
     - ``ring_reset`` and ``resets``
     - closed (sign-off run full2)
   * - R18
     - Codes 2k and 2k+1 share a translation word. When they are loaded two
       cycles apart, the read for the second meets the write of the first and
       one half is lost.
     - minor
     - The last written word of each bank is forwarded to a following read
       of the same word.
     - ``protocol``, with probe-side entries in code order checked against
       the model
     - closed (sign-off run full2)
   * - C1
     - Stepping the key by x only shifts the hash, so 15 of the 16 bucket
       bits repeat. With key 1 and the values 1 to 5 times 2^24, both buckets
       are 0 under all eight keys and five values fail to load.
     - serious
     - The new key is the active key times C = 9E3779B97F4A7C15 (hex) modulo
       F(x), computed by passing C through the flushed hasher.
     - ``rebuild``, with this dictionary
     - closed (sign-off run full2)
   * - C2
     - A slice with no entries in one part of a load has no beat to carry
       ``tlast``, so the load stays in that phase and the partitioner hangs.
     - serious
     - An end-of-part command with ``tlast``, legal in each of the three
       parts, ends the part. ``tlast`` on a dropped beat does not end a part.
     - ``protocol``
     - closed (sign-off run full2)
   * - C3
     - The last probe group can still sit in the input register when the
       window and output slice are empty, so a start command taken then lets
       a staged build value be read as that group's bitmap.
     - serious
     - The probe input register is part of the idle condition that a start
       command waits for.
     - ``two_joins``, with a late single-beat ``tlast`` and the start command
       already waiting
     - closed (sign-off run full2)
   * - C4
     - After a core reset the rest of an interrupted probe batch is looked up
       in the next dictionary and returned as valid rows.
     - serious
     - From a core reset until the start command takes effect, probe beats
       are accepted and discarded. The interrupted batch must end before the
       start command, which waits for its ``tlast``.
     - ``core_reset``
     - closed (sign-off run full2)
   * - D1
     - A key of zero makes every hash zero, and zero times C is zero, so all
       nine keys of a load put every value in bucket 0.
     - minor
     - None needed. A programmed key of zero is refused by the ring node, the
       key register resets to a nonzero value, and a product of nonzero
       field elements is nonzero.
     - ``rebuild``, with a zero key written through the ring
     - closed (sign-off run full2)
   * - D2
     - Passing C through the hasher makes all 64 product bits live, where
       lookups alone need 16, so the XOR array keeps about 6,000 more cells
       beside the bucket macro.
     - minor
     - None. The full array is the plan's hasher, and the cell count of the
       first synthesis, which includes it, sets the window depth.
     - the first synthesis's count in runs/
     - closed (sign-off run full2)
   * - D3
     - An end-of-part command without ``tlast`` left it open whether the part
       ends, and a second end-of-part after a part already ended by ``tlast``
       would end the next part empty without any error.
     - minor
     - The end-of-part command names the part that it ends in tdata[9:8] and
       ends it with or without ``tlast``. A command that names another part
       is dropped as an unknown command.
     - ``protocol``, and the load unit bench's ``empty`` case with a stray
       end-of-part
     - closed (sign-off run full2)
   * - D4
     - If no probe ``tlast`` comes before the next load (an empty batch, the
       first load after reset, a retry after a failed load), the start
       command waits for ever.
     - serious
     - No batch is open after a core reset, and an empty batch is one null
       beat (``tkeep`` zero) with ``tlast``. A failed load still enables
       probing, so its batch ends as usual.
     - ``protocol`` and ``core_reset``
     - closed (sign-off run full2)
   * - D5
     - After a core reset the sender cannot see when the interrupted batch
       has drained. A start command taken in a gap of that batch lets its
       remaining beats be answered from the next dictionary, and a batch
       presented just before the reset is lost.
     - serious
     - Fixed in release 1.2 (EC1). ``batch_open`` holds through a core
       reset alone, so the start command waits for the cut batch's
       ``tlast`` in hardware, and STATUS[13] shows the open batch. A batch
       presented before a core reset is still lost, as every row in flight
       is, and must be sent again after the next start command.
     - ``core_reset`` of the changed bench at 943 and 833 ps, and
       ``make check-cut-batch-bad``, which fails on release 1.1's RTL
       (29 mismatches, the first a start command taken while the cut batch
       is open)
     - closed (release 1.2, runs/11_release_1_2.rst)
   * - RV1
     - The README picture drew the M6 and M7 wiring over everything, so
       neither the ten macros nor the west-to-east data flow could be read
       from it.
     - minor
     - The README picture shows the standard cells, the macros outlined and
       named, and the pins of each edge, without M6 and M7. The M6 and M7
       wiring has a picture of its own in runs/. ``make pictures`` draws both
       from the final DEF, and ``make signoff`` runs it.
     - ``make pictures`` in the recorded clean-checkout run
     - closed (run 6, runs/07_release_signoff.rst)
   * - RV2
     - The layout-target check ran on the open layout tool, although the
       team's layout tool reads the same Tcl.
     - minor
     - The check runs on the layout tool, as the other layout scripts do. It
       gave the same six results and the same track table on the signed-off
       layout, and still fails all six targets on the bad layout.
     - ``make check-layout-targets`` and ``make check-layout-targets-bad``
     - closed (run 6, runs/07_release_signoff.rst)
   * - RV3
     - The accepted window depths run from 4 to 12 groups, with 2.5 codes per
       cycle at 4 groups, but the cycle model gives 2.05 at 4 groups.
     - minor
     - None in the design, which uses 8 groups. doc/specification.rst,
       section Reorder window, gives the model's rate at every depth from 4
       to 12 and states that the residency of 7 cycles limits 4 groups to
       2.29 codes per cycle at best. The README lists it as open.
     - ``python3 model/isernia_model.py table`` (``make model``)
     - open for depths below 6; no sign-off item
   * - RV4
     - The hold figure at the fast corner (+9.6 ps on scan links, against a
       10 ps repair margin) rests on one set of extraction rules for every
       corner, so a best-case wire corner could take more than the margin.
     - serious
     - doc/specification.rst, section Corners and extraction, splits the
       worst hold paths into cell and wire delay and times them on wires at
       0.75 of their resistance and 0.85 of their capacitance. With the new
       port buffers the scaled wires took 10.1 ps from a scan-input path
       against the 10 ps margin, so the margin is now 15 ps, over the 9.6 ps
       that they take on the released layout.
     - ``make hold-wire-share``, run by ``make signoff``
     - closed (run 6, runs/07_release_signoff.rst)
   * - RV5
     - The integration notes said that the chip connects to the M7 straps on
       M7, but no layer lies above M7, so the chip can reach the straps only
       at the block edges. Fed at the M7 strap ends alone, the static drop
       is 17.96% against the 3% limit.
     - serious
     - doc/integration.rst, section Power, gives the strap positions that
       the chip must match, the resistance of one strap and the current per
       rail. doc/specification.rst, section Supply feed, gives the edge-fed
       drops and what a grid within its quarter of the tracks could reach
       (about 5.5%). The signed-off drop stays that of the sign-off
       configuration, and edge feed within 3% is open: it needs the M6 straps
       taken to the outline and a chip-level feed beyond the block's grid.
     - ``signoff run`` of ``signoff/isernia_edge_feed_m7.toml`` and
       ``signoff/isernia_edge_feed.toml`` with ``--only ir``
     - open, listed in the README
   * - SG1
     - The shortfall table of the speed grade's plan came from an older
       layout and listed paths only to +73.3 ps, while every path under
       +110 ps at 943 ps fails at 833 ps, among them the translation write,
       the rebuild state, the window loop and the reset to the output gates.
     - serious
     - The released layout was timed at 833 ps before the grade's first
       layout, and its failing paths were counted by class with their worst
       slack and cells (``make path-classes``): 132 endpoints in eleven
       classes, worst -52.2 ps. The translation write passed (+18.2 ps) and
       the reset to the output gates passed (+17.1 ps).
     - runs/08_grade_baseline.rst
     - closed (run 8)
   * - SG2
     - ``m_result_tvalid`` and ``s_probe_tready`` are gated by the core
       reset from ``reset_held``, whose net reaches every ``clk`` register,
       and the first placement spent 349.5 ps of the 333 ps that the
       output leaves at 833 ps on this path.
     - serious
     - Already handled by release 1.0, which gives each output a port
       buffer of its own: the path from ``reset_held`` to the port passes
       four cells, not a leaf of the reset net. It has +17.1 ps on the
       released layout at 833 ps, and in the grade +75.6 ps
       (``m_result_tvalid``, the sign-off command's worst output setup) and
       +129.5 ps (``s_probe_tready``), where repair also made
       ``reset_held`` an SDFHx4 in SLVT. No RTL change was needed.
     - the grade's sign-off timing; the locked bench's reset runs at 833 ps
     - closed (run 9, runs/09_grade_layout.rst)
   * - SG3
     - The floorplan computed the core from the netlist in steps of 2.16
       µm, so a netlist 5.4% larger at 833 ps gives a 27,605 µm² die, over
       the locked 26,809 µm², and moves every pin.
     - serious
     - The core is fixed at 178.20 × 142.56 µm for both levels, and the
       floorplan script and the floorplan and layout-target checks hold
       utilization at the floorplan to at most 51% (49.58% in the grade).
       The grade also copies ``isernia``'s pins, which its first two layouts
       had placed elsewhere (runs/09_grade_layout.rst).
     - ``make check-floorplan``, ``make check-layout-targets``, and
       ``die_area_um2`` in both levels' sign-off
     - closed (run 9)
   * - SG4
     - The two levels share RTL, constraints and flow, but 943 ps was
       written into the design file, the functional constraints and the
       common constraints, and a flow change for the grade would move the
       released layout.
     - serious
     - Each level has its own design file, which holds the period, and the
       constraints read it from there for the clock, the reset bound and
       the crossing bound. The grade's flow settings are selected by level.
       ``isernia``'s final DEF, built again with these scripts, is that of
       release 1.0.
     - clean-checkout ``make signoff`` of both levels; MD5 of ``isernia``'s
       final DEF against release 1.0
     - closed (runs 12 and 13 from a clean checkout, same final DEF,
       runs/10_release_1_1.rst)
   * - SG5
     - The locked bench holds the core reset for 43 cycles, which is 35.8 ns
       at 833 ps, below the 40 ns that the interface states.
     - minor
     - The grade's minimum core reset is 43 ``clk`` cycles, derived in
       doc/specification.rst, section Speed grade isernia_1200: the ring
       side stops sampling the status 32.5 ns after ``rst_n`` falls, which
       leaves 3.3 ns. doc/interface.rst gives both minimums.
     - the locked bench's ``core_reset``, ``resets`` and ``ring_reset``
       runs at 833 ps
     - closed (run 9)
   * - EC1
     - A first plan made STATUS[13] a copy of ``batch_open``. A core reset
       that cuts a batch after 3 of 6 beats clears ``batch_open``, the first
       status round reads 0, the start command is taken, and beats 3 to 5
       are answered from the new load. The flag reads 1 only when the
       hardware already waits, and a cut batch with only its ``tlast`` left
       never shows at all.
     - serious
     - ``batch_open`` holds through a core reset alone and is cleared only
       by a reset of both domains, with ``ring_rst_n`` brought into the
       core clock by ``u_ring_active_sync``. The start command waits for
       the cut batch's ``tlast`` through the probe-idle term, and STATUS[13]
       shows ``batch_open``.
     - ``core_reset`` (cuts after 1, 3 and 5 of 6 beats, start command
       before and after the rest, an empty batch, STATUS[13] read in each,
       a reset between batches, the first beat after the reset),
       ``ring_reset`` (ring reset alone in mid-batch), ``resets`` (both
       resets in mid-batch), ``make check-reset-x-eco`` (both resets at
       power-up, four-state), at 943 and 833 ps
     - closed (release 1.2, runs/11_release_1_2.rst)
   * - EC2
     - The first plan assumed that synthesis had removed the constant status
       registers and asked for new flip-flops named as the RTL's. The
       released netlists keep ``u_ring.up_status[13]`` with its D tied low
       and ``u_ring.status_shadow[13]``, so a spare renamed
       ``u_ring.up_status[13]`` collides with it. ``batch_open``'s scan
       flip-flop has only an inverted output.
     - serious
     - The change uses the existing status registers. ``up_status[13]``'s
       D is cut from its tie cell and driven from ``batch_open``'s QN
       through a spare inverter. The new cells are the synchronizer's two
       spare flip-flops, one spare inverter between them and one spare
       AND-OR gate on ``batch_open``'s reset term. The patch is derived from
       the netlist of the changed RTL by flow/eco_patch.py.
     - the change stage's log of spares taken and nets changed, ``equiv``
       of the changed layout against the netlist of the changed RTL, and
       ``frozen`` against the base
     - closed at both levels (runs 16 and 17, runs/11_release_1_2.rst);
       run 15 had failed equiv at ``isernia_1200`` on ``batch_open``
       before the patch rule asked for equal support
   * - CD1
     - No snapped 1.25:1 outline meets both a 64 to 66% starting utilization
       and a die of 20,600 µm². At 57 by 57 steps (core 153.90 × 123.12 µm,
       die 20,164 µm²) the start is 66.3%; at 58 by 58 the die is
       20,855 µm², 255 µm² over that goal. An unsnapped 155.4 × 124.3 µm core
       cannot be built, and one step moves the die by about 345 µm².
     - serious
     - Core 58 by 58 steps, 156.60 × 125.28 µm, die 160.92 × 129.60 µm
       (20,855.2 µm², exactly 1.25:1 in the core); the locked limit is a die
       of at most 20,860 µm², and the floorplan check holds the starting
       utilization between 63% and 65% (64.06% from the level's own
       synthesis).
     - the floorplan check (``make LEVEL=isernia_compact check-floorplan``,
       also in CI) and ``die_area_um2`` in the level's sign-off
     - closed (run 19, runs/12_compact.rst: die 20,855.2 µm², floorplan
       check passed)
   * - CD2
     - The placed cells do not fit a 75% region rule with the released
       15.12 µm channels: release 1.2 places 7,637 µm² of cells, spares
       included, and at 57 by 57 with 15.12 µm channels the free rows are
       9,703 µm², a mean of 78.7% (75.6% with 12 µm channels), which leaves
       nothing to keep the crossbar neighbourhoods thinner.
     - serious
     - The 58 by 58 outline with 12 µm bank channels keeps 10,782 µm² of
       free rows; regions are sized against that budget from the released
       units' placed areas, the hasher region first.
     - the region-density table of each floorplan's placement, its global
       route and congestion map (runs/12_compact.rst)
     - closed for the fit: 68.0% mean at placement, no router violation
       after detailed routing. Open in part: the window region by the
       crossbars stands at 70.9%, above the mean, where the plan put it
       below, and the global router ends with edges over its adjusted
       capacity there (none short of tracks)
   * - CD3
     - The window band was taken as 39 µm between the translation banks and
       a 43.2 µm bitmap stack. The released floorplan stacks the bitmap banks
       one halo apart (45.36 µm), so the released band is 55.2 µm and the new
       one about 35.8 µm at 123.12 µm of core height, 31.4 µm of rows after
       both halos.
     - minor
     - Band sized from the real stack: 37.9 µm at 125.28 µm of core height
       (33.6 µm of rows), against 55.2 µm.
     - placed timing of the window-to-bank paths at SS and the congestion
       map (runs/12_compact.rst)
     - closed (run 19: window-to-bitmap address paths +36.1 ps at placement,
       sign-off setup +48.4 ps on a window-to-bitmap path)
   * - CD4
     - The plan gave as the reason for 8 window groups that fewer drop the
       uniform rate below 3 codes per cycle. The specification's table gives
       3.01 uniform and 4.00 hot at 7 groups, which meets both goals, so the
       stated reason invites a cut of about 2,300 cells that the lock
       forbids.
     - minor
     - The reason is the locked RTL and bench and the thin margin of 3.01
       from one seed; the plan's text says so.
     - none needed: the locked bench reports the rates
     - closed (text only)
   * - RS1
     - A ``test_mode`` bypass of ``u_ring_active_sync`` does not fit
       ``sync_cell``, which has no bypass and is shared by the ring
       handshake's ``u_req_sync`` and ``u_ack_sync``. A multiplexer outside
       the wrapper leaves ``ring_rst_n`` reaching ``batch_open`` with no
       synchronizer in the crossing check, and a ``reset_sync`` renames the
       registers that the constraints and the crossing entry name.
     - serious
     - No bypass. ``u_ring_active_sync`` stays a ``sync_cell`` with its
       register names, on a ``clk`` chain. ``test_mode`` bypasses the two
       domain reset synchronizers only, and the crossing's bound is in the
       common constraints of both modes.
     - sign-off crossings and timing in both modes, the scan shift run, the
       ``test_mode`` bench run
     - closed (runs 34 to 36: crossings and
       timing of both modes pass at every level, the scan-shift run passes
       through the chain that holds the two flip-flops, and the
       ``test_mode`` run passes)
   * - RS2
     - A reset alone is not defined across the crossing. If ``ring_rst_n``
       rises less than one ``clk`` cycle before ``rst_n`` falls and either
       synchronizer resolves an edge late, the first cycle of the core reset
       still sees the ring reset and clears ``batch_open``, so the rest of a
       cut batch is taken as a new batch (D5 again). The mirror case can
       close a batch that a ring reset alone keeps open.
     - serious
     - A reset counts as alone only if the other pin stays high from two
       ``clk`` cycles before it starts to two after it ends. Inside that
       window either outcome is allowed (doc/interface.rst, section Resets).
     - bench cases at both edges of the window with the late-resolution
       option of RS3
     - closed (``make check-reset-edges`` passes at both periods;
       ``make check-reset-edges-bad`` fails on each window edge with no gap.
       In mission mode one cycle between the pins already gives the alone
       outcome, and in test mode, where the core reset synchronizer is
       bypassed, the rule needs three cycles on each side and four of
       overlap, as doc/interface.rst states)
   * - RS3
     - The test of the power-up overlap's second cycle cannot fail, because
       a synchronizer never resolves late in RTL or zero-delay gate
       simulation, so a one-cycle overlap clears ``batch_open`` as two
       cycles do.
     - minor
     - A simulation-only option of the testbench holds a synchronizer's
       first stage one extra cycle after its input changes. The overlap
       test, the window of RS2 and the case of ``ring_rst_n`` falling just
       before ``rst_n`` rises use it.
     - those bench cases, each seen to fail once without the cycle or gap
       that it covers
     - closed (each case fails with its cycle or gap removed and
       the late option on, and passes with the option off, which shows why
       the option is needed)
   * - RS4
     - The respin does not keep the pins. The pin script placed pins after
       a first placement and the grade copied ``isernia``'s, so a new
       netlist moves them (a netlist of the same RTL at another period
       moved 568 of 629 pins), and no check sees it.
     - serious
     - Every level places its pins fixed from a committed table of release
       1.4's positions (flow/pins/), written from its routed DEF, and each
       layout and abstract is compared with the table and the outline.
     - the pin comparison at every level in sign-off and CI, seen to fail on
       a pin moved by one track
     - closed (the frozen check of pins and outline passes at every
       level in runs 34 to 36, and the pin comparison of
       the placed DEF in CI and of the routed DEF and abstract in sign-off;
       each fails on a pin moved by one track, the die widened and the core
       cut)
   * - RS5
     - At the grade the macro positions fix the channel widths, and its 51
       overflowed global-route edges came from ``isernia``'s pins, which do
       not follow its placement. ``isernia`` itself ended global routing
       with 2 edges over.
     - minor
     - No overflow at global route at every level, spare area counted in
       every region budget. The grade's levers are port buffers at their
       pins, region sizes, padding and macro positions inside the outline.
     - overflow count, region densities and congestion map of each attempt
       (runs/14_release_2_0.rst)
     - closed (no edge over at ``isernia`` in run 33, at the grade
       in run 28 and at the compact level in run 30, its window band at
       66.2% against a mean of 67.9%)
   * - RS6
     - The mutant rule had no outcome for a proof that ends 'not equal'.
       The survivors differ only in unreachable states or under the ring's
       stable-payload rule, so a register-matching check reports 'not equal'.
     - minor
     - 'not equal', like not run or not decided, leaves a listed survivor
       with its counterexample, never a design change.
     - the mutant check of the 2.0 sign-off and the survivor list in its
       run record
     - open as the fix rules: the same five survivors at both
       periods, four 'not equal' and one undecided, each listed with its
       counterexample (runs/14_release_2_0.rst)
   * - RS7
     - A ``test_mode`` bypass selects the pin in every capture, so scan
       never tests the logic between the synchronizer's second stage and
       ``batch_open``. The premise that the synchronizer is off scan held at
       ``isernia`` and ``isernia_1200`` only.
     - minor
     - No bypass, as RS1. The chain report of each level says where the two
       flip-flops are.
     - the scan chain report of each level, scan shift at the gate level
     - closed (chain 2 at ``isernia``, 3 at the grade, 4 at the
       compact level, first stage into second; the compact level's two
       flip-flops were on a chain in release 1.4 too)
