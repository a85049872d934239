Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case. The plan and the specification carry the fix, and
the last column names the test or run that covers it. Findings DR-1 to DR-12
come from the first reading. R2-1 to R2-4 come from a second reading of the
plan, and each held for the plan as it then stood. R3-1 to R3-5 come from a
reading of the top's constraints and clock-tree steps at commit ab77171,
before any of them was run. R4-1 to R4-6 come from a reading of the release
1.4 outline (plan, Floorplan and Port budgets, at commit 07b4edd) with only
the requirements and the plan, and the kit's LEF files for its pitches and
sizes, before any layout of that outline was run. R5-1 to R5-8 come from a
reading of the release 1.5 clock plan (plan, Clock tree, as first written,
when the trunk was to be built before the tree) with only the requirements
and the plan, while its first layout runs were under way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A BIST start passes the idle check while the next beat is already
       accepted. The beat reaches staging during the first March write sweep,
       so a row is lost or a good macro is flagged.
     - Serious
     - Starting is a sequence: drop every ``lw_ready``, wait 16 edges for the
       pipelines to empty, then check idle and start or refuse.
     - Bench run ``test=bist`` (start with beats in flight and with a
       workgroup in staging: refused, no row lost or changed, no flag).
   * - DR-2
     - ``rst_n`` alone in mid-traffic clears the credit count while setup
       still returns credits, and a producer that was not reset continues its
       slot rotation out of API order.
     - Serious
     - ``rst_n`` is the cluster's core reset, shared with producer and setup.
       Credits are ignored in reset, the count saturates, and an excess
       credit is a sticky error.
     - Bench runs ``test=reset_core`` and ``test=reset_both`` (order and
       credits after release), ``test=apb`` (excess credit).
   * - DR-3
     - After 256 primitives, a 2-lane primitive beat that carries the
       end-of-workgroup tag is dropped whole. The slot never ends and merges
       with its next workgroup.
     - Serious
     - Only the excess lanes and word-15 data are dropped, the tag always
       acts, and the counts stop at 240 and 256.
     - Bench run ``test=limits`` (257th primitive, 241st vertex, word 15,
       each on the end-of-workgroup beat).
   * - DR-4
     - With synchronous resets behind a synchronizer, ``lw_ready`` and
       ``ro_valid`` hold their old values for about four edges after the
       assertion, so transfers complete into logic that is in reset.
     - Serious
     - The handshake outputs are also forced low by the raw reset pin, with
       a bounded path in the constraints.
     - Assertions in every bench run, and the reset runs at every cycle
       offset of a transfer.
   * - DR-5
     - An empty workgroup is 0 rows. The partition never ends its drain and
       a sideband entry queued for it shifts every later workgroup's
       sideband.
     - Serious
     - An empty workgroup takes its turn with no rows, no descriptor and no
       change of ``vbase``. The partition answers its grant with ``dr_last``
       alone.
     - Bench run ``test=limits`` (one empty workgroup between full ones, four
       in a row).
   * - DR-6
     - The first floorplan needed about 3,400 wires across the spine's
       mid-height against 3,700 tracks, and relied on M7 crossings that do
       not exist.
     - Serious
     - Slices' even and odd macros sit together, drain selects sit beside
       the pair pins, one copy of the input bus crosses mid-height, and
       north-south buses run on M5 and M7. About 1,600 wires cross.
     - The first global route of the top, judged on the spine's congestion
       map, in its run record.
   * - DR-7
     - At a rebase width of 8, primitive rows arrive every other cycle and
       every second one misses its half's write phase (273 cycles a full
       workgroup, not 257).
     - Minor
     - A one-row holding register at the ring write, generated at width 8.
     - The ``retire_cycles`` figure of the workload run at the chosen width.
   * - DR-8
     - The spine's area was stated against the wrong denominator.
     - Minor
     - One denominator: the core less the partition outlines (26,700 um2).
     - The project's utilization check on the placed top.
   * - DR-9
     - The layer plan named M7 for east-west crossings, but M7 is vertical.
     - Minor
     - East-west crossings use M6.
     - The first global route of the top.
   * - DR-10
     - The grant-to-output latency cannot be seen at the ports.
     - Minor
     - The specification states the port figure (17 or 18 edges from the
       end-of-workgroup beat), and a probe test measures each partition's
       edges.
     - Bench figure ``eow_to_row`` and the probe test.
   * - DR-11
     - The budgets had no room for SRAM hold repair (3,312 inputs at 50 ps).
     - Minor
     - SRAM clock pins are fed about 50 ps early, and the size table counts
       placed cells.
     - The first clock-tree run of each level, with the hold cells at SRAM
       inputs counted.
   * - DR-12
     - The lane-write wire to the far pair is about 320 um, not 260.
     - Minor
     - The partition's input budget is derived from 320 um.
     - Placed timing of the spine-to-partition lane-write paths at the slow
       corner.
   * - R2-1
     - Setup leaves its shared reset two edges before the packer and sends
       its first credits while the packer still ignores them. Nothing returns
       them, so a small buffer hangs.
     - Serious
     - A registered north-edge output, ``ro_credit_ready``, is low from the
       assertion of ``rst_n`` until the credit counter counts. Setup sends
       credits only after it samples it high.
     - Bench reset runs (credits withheld until ``ro_credit_ready``, a credit
       sent before it is ignored), and the credit model in ``model.rst``.
   * - R2-2
     - With credits withheld, small workgroups (a primitive-only one takes a
       single row) fill more descriptors than the queue holds, and the
       sideband of every later row is wrong.
     - Serious
     - A free descriptor is a second condition of every non-empty grant. The
       queue holds 16 entries.
     - Bench run ``test=ring_full`` with many small workgroups, and the
       allocator model.
   * - R2-3
     - A workgroup writes only words 0 to 3 of its vertices. Rows for words 4
       to 14 still hold the previous workgroup's data and are drained as the
       new one's.
     - Serious
     - Every word must use word 0's lane counts. Each word's own lane total
       is kept, lanes beyond it drain as zero, and a total that differs from
       ``nv`` sets a sticky error.
     - Bench run ``test=limits`` (words written with fewer lanes).
   * - R2-4
     - In test mode ``scan_clk`` drives both the core and the APB roots, so
       capture paths between the two domains are live between two trees of
       very different size, and no sign-off mode times their hold.
     - Serious
     - A capture timing set (``test_mode`` 1, ``scan_en`` 0) in the flat
       timing script, ``scan_clk`` in the layout constraints after the clock
       tree so that hold repair sees these paths, and the APB tree delayed to
       the core tree's latency.
     - ``make flat-top`` (capture set): hold +3.4 ps at SS and +6.5 ps at FF
       on the top's global-route estimate (run ``top-grt-clock-scan``). Open
       until the top is routed and extracted.
   * - R3-1
     - The APB delay chain took the first load of the ``pclk`` port's net as
       the clock mux. Since the port buffer was added, that load is the
       buffer, so in shift and capture ``scan_clk`` reached the APB
       registers about 400 ps (slow) before the core registers. This fits
       the output hold miss on ``apb_prdata`` in shift (-256.8 ps) and the
       flat shift and capture hold miss (-308.1 ps).
     - Serious
     - The mux is found as the one cell that both ``pclk`` and ``scan_clk``
       reach through buffers, and an error stops the step otherwise. The
       chain follows its output, and its length is scored by the worse of
       the slow and fast offsets of ``scan_clk`` at the APB registers from
       the core registers.
     - Clock-tree log of the routed top: from -404.2 / -223.0 ps to
       +8.5 / -15.8 ps (slow / fast). The remaining fast offset is paid by
       hold cells on 9 capture paths. Top sign-off and ECO check, shift and
       capture (``runs/top-clock-eco.rst``).
   * - R3-2
     - ``func`` and ``bist`` at both levels, and the flat script, held the
       BIST engine's ``busy`` register constant, although it switches in
       both modes. The select paths into all 24 macros, the start gating and
       ``bist_busy`` went untimed, a false path inside one clock with no
       proof.
     - Serious
     - No case analysis on ``busy``: both modes time the select free, as the
       layout constraints always did.
     - Partition sign-off with the select free: SIGNOFF PASS, setup
       +30.3 ps, hold +11.0 ps (``runs/signoff.csv``). Top sign-off and
       ``make flat-top``.
   * - R3-3
     - The gate-clock step moved each gate with 16 or more late registers up
       the tree, aimed 10 ps early and judged at the fast corner alone.
       ``u_ring_read.ro_data[182]`` arrived at 616.6 ps against a mean of
       681.1 ps at SS, and 792 of 1,089 port registers lay outside 47.15 ps.
     - Serious
     - Gates are aimed at the mean and scored by the worse of the slow and
       fast corners. A move must keep every port register behind the gate
       within 40 ps of the mean at both, and the ring output gate stays on
       its leaf.
     - ``scripts/clock_groups.tcl`` on the routed top: core port registers
       within 23.5, 24.0 and 23.0 ps of the mean at SS, TT and FF. The
       sign-off command's clocks check (``runs/top-clock-eco.rst``).
   * - R3-4
     - The post-tree step read the constraints, whose port budgets pick
       their reference pin when read, before the APB, gate and SRAM clock
       edits changed the tree, so repair kept a stale reference.
     - Minor
     - The tree edits run on the clocks alone. The full constraints are read
       once, after the edits and just before repair, and the ECO stage reads
       each mode's constraints again on every routed database. Measured on
       the old flow's log, the one gate move shifted the fast mean by
       534 x 14.6 / 3,455 = 2.3 ps, so the stale pin explains about 2 ps of
       the 8.3 ps lane-write hold miss. The rest came from the registers
       themselves (R3-3).
     - Clock-tree log and the ECO check of every mode and corner
       (``runs/top-clock-eco.rst``).
   * - R3-5
     - The flat script read the SPEFs before the constraints' loads, counted
       the partitions' 49,104 registers into the mean arrival (623.7 ps at
       SS against the top's 682.8 ps), and never timed TT.
     - Serious
     - The SPEFs are read again after the constraints. The partitions' clock
       inputs are disabled while the constraints are read, so the budgets
       count from the top's own registers, and TT is timed.
     - ``make flat-top`` at SS, TT and FF (``runs/flat-timing.rst``): on the
       old layouts, func setup at SS went from -63.6 ps to +1.5 ps.
   * - R4-1
     - The partition's 52.0% leaves 0.36 um2 below the target, one scan flop.
       Counted on the core (130.842 x 179.28 um) instead of the outline, the
       same 12,297 um2 read 52.4%, and a 52% core would need a 132.462 um
       outline, 23,843 um2, over the 23,700 um2 goal.
     - Medium
     - The plan states the basis: cells, taps and macros over the outline,
       as ``make check-part`` counts them, met within one point either side.
       The check holds that window on the routed partition and the upper
       bound before routing.
     - ``make check-part`` on the routed partition of each layout run, and
       its probe on release 1.3's layout (49.1%, fails).
   * - R4-2
     - The spine's 50.0% counts strips with no rows (0.18 um above each north
       partition, part of each channel); over the rows alone it is 50.2%.
     - Minor
     - The plan states the basis (the core less the partition outlines) and
       the window of 49 to 51%, which ``make check-top`` holds.
     - ``make check-top`` on each routed top, and its probe on release 1.3's
       layout (47.4%, fails).
   * - R4-3
     - The plan's per-layer crossings at mid-height (1,281 + 872 + 641) sum
       to more than its 2,066 nets, and moving only 104 of the M3 ones would
       leave M3 at 100% of the lanes' 1,177 tracks before the lane cells'
       own pin access.
     - Medium
     - The plan counts guide crossings per layer (a net that changes layer
       in the cut's routing cell counts twice) and plans about 300 of the M3
       crossings onto M5 and M7, about two thirds full.
     - The global route of each top layout at 75.816 um: its overflow,
       congestion map and crossing count (``make flow-top``). On the release
       layout the first global route left 1,648 tracks over capacity along
       the west lane (22 at 1.3), and detailed routing ended clean
       (``runs/outline-1.4.rst``, Routing in the narrower spine).
   * - R4-4
     - The longest lane-write wire is 379 to 436 um, not the 320 um the plan
       gave, and the drain crossing 404 to 425 um. The 450 ps side holds
       only below about 0.85 ps/um of buffered wire.
     - Medium
     - The plan gives the lengths and the break-even delay, and names the
       1.3 path that was worst at sign-off (``u_input.beat_data[434]`` to
       ``u_part1``, +33.6 ps).
     - Top sign-off setup at SS, ``make flat-top`` and ``make port-budgets``
       of the release run.
   * - R4-5
     - The split 450 + 463 + 30 = 943 ps leaves nothing for the 5% clock
       derate at setup, up to about 40 ps on 400 ps of insertion, while the
       plan pads hold for the same effect.
     - Medium
     - The budgets are the specification's and stay. The plan says that the
       partition's side must leave room for the derate, and flat timing
       judges both sides together.
     - ``make flat-top`` in func at SS on the lane-write and drain
       crossings, and the partition's port groups in its sign-off run.
   * - R4-6
     - The south pins listed added to 1,038, not 1,041: the scan count was
       409 where 206 chains in and out, ``scan_en`` and ``scan_clk`` make
       414.
     - Minor
     - The plan lists the south and north pins as the netlist has them.
     - The pin placement of each top layout (``make check-top``, pins).
   * - R5-1
     - The crossings between the spine and the partitions share only the
       port buffer and the select (67 ps). With 416 ps below the select on
       each side, the 5% derate takes about 42 ps of setup that the split
       450 + 463 + 30 = 943 ps does not hold, and at 1.3's 1.27 ps/um the
       436 um lane-write wire alone needs some 632 ps on the spine's side.
     - High
     - The budgets are the specification's and are frozen for this release,
       so no split moves. The shorter tree cuts the derate on these paths
       from about 64 ps (1.4) to about 45 ps, and the partition's input and
       drain registers stand at its pin edge. Flat timing judges both sides
       with the derate.
     - ``make flat-top`` (func at SS) and the top's sign-off setup of the
       release run, with the worst crossings named in ``doc/release-1.5.rst``.
   * - R5-2
     - The 500 ps bound holds only if the partition's tree falls from 276 to
       230 ps, which the plan does not derive, and only if no chain goes onto
       a north pin (one BUFx4 there gives about 509 ps).
     - Medium
     - The partition's tree is rebuilt and measured in its own run record,
       and ``make clock-latency`` measures the bound on the routed release.
     - ``make clock-latency`` of the release run.
   * - R5-3
     - The south pair arrives about 28 ps before the north pair, and the
       planned chains at global route come after the spine is balanced, so
       either the south partitions launch early into the ring's write-data
       registers or the balance is undone.
     - Medium
     - The spine is no longer balanced by the tree builder: its tree is
       built without the partitions, both trunk branches stand midway
       between the pin rows so that the pairs arrive together, and each
       partition's chain is chosen at global route against the spine's
       mean there (``partition_clock.tcl``).
     - The global-route logs of the layout runs (``runs/clock-trunk.rst``)
       and the release's hold at FF.
   * - R5-4
     - The plan has the builder leave the trunk's nets alone and still count
       the time behind them when it balances the spine.
     - Medium
     - Shown by the first layout: the builder balanced the spine to the
       latest register of the partitions' views behind a trunk timed before
       the select's net had a tree, and put the spine 113 to 163 ps after
       the partitions. The partitions now stay off the tree, the trunk is
       built after it, and the partitions are balanced to the spine at
       global route (``partition_clock.tcl``).
     - Runs T1 and T2 of ``runs/clock-trunk.rst``.
   * - R5-5
     - Half the north pin row's height is about 137 um, not the 181 um that
       the plan gives for the north branch.
     - Low
     - Both branches now stand midway between the two pin rows (181 um),
       so that the south pair's pins are as far from the select as the
       north pair's; the plan says so.
     - The trunk's log line in each layout run.
   * - R5-6
     - A clock gate that moves up its branch at global route makes its
       registers earlier by a stage, which can eat the ring macros' 50 ps
       lead where the ring's write-data registers are the gate's.
     - Low
     - The macros' clocks are hung after the gates move at the tree step,
       and the hold into the macros is judged at FF by sign-off on the
       routed layout, where it held at 1.4.
     - The top's sign-off hold at FF of the release run.
   * - R5-7
     - Scan chains stay within one clock domain, so the ``pclk`` tree's
       delay to the core's latency under ``scan_clk`` serves no shift path.
     - Low
     - None. The delay serves the capture paths between the two domains in
       test mode, which flat timing times as its capture mode.
     - ``make flat-top`` (capture at SS and FF).
   * - R5-8
     - The chip-level latencies at TT and FF were scaled from 1.4's ratios,
       which a wire-heavy trunk does not follow, and ``pclk`` is missing.
     - Low
     - The integration guide gives the measured latency and spread at SS,
       TT and FF from ``make clock-latency``, and the port registers' mean,
       from which the port budgets count.
     - ``make clock-latency`` and ``doc/integration.rst`` of the release.

Spare cells and ECO 1
---------------------

R6-1 to R6-9 come from a reading of the plan's Spare cells and ECO sections
(release 1.6, as first written) with only the requirements and the plan,
before the spares' first layout run. The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - ECO 1 took two ``AO21x1`` from one cluster, which holds one.
     - Medium
     - Bit 1 takes two ``NAND2x1`` and an ``INVx2``, and bit 6 a
       ``NAND3x1``, a ``NOR2x1`` and the ``AO21x1`` of the east lane's
       cluster, since its register stands there.
     - The ECO script's checks of each cell it takes, and the equivalence
       proof of the edited netlist.
   * - R6-2
     - Synthesis folds constants, so the net that the plan called the
       ``ID`` term may be an address bit or a partial decode. Tying it low
       would then change bit 0 at other addresses, and a partial
       ``STATUS`` decode would set bit 6 at an alias or a misaligned
       address during BIST.
     - High
     - The plan names the decodes as full word-address compares and puts
       the write, alignment and range checks in the load term. The edited
       netlist is proved equal to the patched RTL before routing, and the
       script stops if it is not.
     - The equivalence proof before routing, sign-off's equiv and rtl on
       the routed ECO, and the patched testbench's reads.
   * - R6-3
     - The net cost left out the wire's own RC (a 60 um net costs 79 ps,
       not 65) and counted one net where a spare in a path adds two, and
       the plan gave no base slack at the endpoints.
     - Medium
     - The plan budgets a fix as the spare plus two nets, and gives the
       endpoints' setup and hold slack from the 1.5 sign-off run.
     - Setup at SS and hold at FF of ECO 1's sign-off, endpoint by
       endpoint in the run record.
   * - R6-4
     - The new busy-to-bit-6 path is short, and an ECO may not add a hold
       cell.
     - Medium
     - The busy register and the response register hang on leaves of the
       same tree, with no clock gate, and the new path has one gate more
       than the ``BIST_STATUS[0]`` path that meets hold. The plan gives the
       base hold slack and states the +5 ps bar.
     - Hold at FF of ECO 1's sign-off and of flat timing.
   * - R6-5
     - Rerouting a whole changed net on M1 to M4 would remove any wiring
       that it had above M4, and M3 is crowded at the spine's mid-height.
     - High
     - The script stops on a changed net with base wiring above M4, and the
       plan keeps fixes' nets short in the lanes.
     - The project's layer comparison of base and ECO DEFs and sign-off's
       frozen check.
   * - R6-6
     - The frozen table named V4 to V8 and left V9 out.
     - Low
     - The table holds every cut and metal above the ECO's open layers,
       V9 and the pad layer included (ECO 1: V6 to V9, M7 to M9, Pad).
     - Sign-off's frozen check on ECO 1.
   * - R6-7
     - Spare flip-flops on the tree cost clock power that the plan counted
       as leakage, serve only ``clk``, and a used one has no reset and no
       scan.
     - Medium
     - The spare flip-flop stays off the tree with its clock tied. A fix
       moves it to a leaf of the domain that it needs and lists it under
       the frozen exceptions. Resets are synchronous, so a reset is a gate
       in front of D. A used spare flip-flop is a listed test gap.
     - ``make spares-top`` and ``make spares-part`` (every spare input
       tied); not exercised by ECO 1, which uses no flip-flop.
   * - R6-8
     - ECO 1 changes capture responses, and bit 0's tied input becomes
       untestable, where the plan claimed only a gain.
     - Low
     - The plan says so, and that test patterns must come from the ECO's
       netlist.
     - None in the project, which has no pattern generator; the scan
       flush runs on the ECO's netlist.
   * - R6-9
     - A 40 um grid leaves rows farther than 30 um from any cluster, such
       as the strips beside the partition's macro block.
     - Low
     - The spare check gives the largest distance from any logic cell to
       its nearest cluster.
     - ``make spares-part`` and ``make spares-top``.
