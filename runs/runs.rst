Runs
====

One row per run of the flow that decided something. Slack is func mode with estimated
parasitics at the stage named: setup at ss_100C_1v60, hold at ff_n40C_1v95. Cells count
every standard cell of the database, taps excluded; area is standard-cell area.

=====  ==========  ===============  =========  ==========  =========  ========  =====  ==========  =======
Run    Stage       RTL              WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (mm2)  Cells
=====  ==========  ===============  =========  ==========  =========  ========  =====  ==========  =======
R01    placement   3e1e0e3          -1.100     -5.138      +0.057     --        --     1.05        128,801 *
R03a   placement   6561916          -0.014     -0.014      +0.055     --        --     0.91        132,097
R03b   placement   6561916 (speed)  -6.385     -3986       +0.057     --        --     --          --
R03c   placement   3e1e0e3 (adder)  -19.775    -9729       +0.067     --        --     --          --
R04    placement   bcabaf1 (CI)     -0.305     -0.407      +0.050     --        --     0.91        132,097
R05    clock tree  1bf14de          -0.108     -0.108      +0.027     --        --     1.00        --
R05    global rt.  1bf14de          -0.625     -10.119     +0.043     450       --     --          --
R06    placement   970cc0b (CI)     +0.130     0.000       +0.057     --        --     0.90        --
R07    sign-off    1bf14de          -1.102     -41.9       -0.059     450       24974  1.03        --
R08    global rt.  453faba          -5.287     -535.3      --         13503     --     --          --
R09    placement   453faba (CI)     +0.177     0.000       +0.054     --        --     --          --
R11    placement   453faba          +0.234     0.000       +0.050     --        --     --          --
R11    clock tree  453faba          +0.086     0.000       +0.058     --        --     --          --
R11    global rt.  453faba          -2.261     -94.57      -0.125     486       --     --          --
R12    placement   aeb25ed (CI)     -0.076     -0.550      +0.049     --        --     0.90        --
R14    placement   aeb25ed (CI)     +0.058     0.000       +0.049     --        --     0.90        --
R14    clock tree  aeb25ed          +0.023     0.000       +0.074     --        --     --          --
R14    global rt.  aeb25ed          -0.972     -38.68      -0.218     0         --     --          --
R14    after rep.  aeb25ed          +0.029     0.000       +0.050     3         --     --          --
R15    clock tree  453faba          +0.066     0.000       +0.093     --        --     --          --
R16    route (1)   aeb25ed          --         --          --         3         25423  --          --
R17    route (20)  aeb25ed          --         --          --         3         794    --          --
R20    global rt.  aeb25ed (trial)  -0.028     -0.074      +0.050     --        --     --          --
R20    route (20)  aeb25ed (trial)  --         --          --         --        544    --          --
R20    sign-off    aeb25ed (trial)  -2.306     -42.73      -2.881     --        544    1.00        --
R19    placement   aeb25ed          -0.020     -0.038      +0.053     --        --     0.90        --
R19    clock tree  aeb25ed          +0.084     0.000       +0.094     --        --     --          --
R19    global rt.  aeb25ed          -1.223     -40.52      -0.160     2         --     --          --
R19    after rep.  aeb25ed          -0.126     -0.305      +0.060     0         --     --          --
R19    route (6)   aeb25ed          --         --          --         0         0      --          --
R19    sign-off    aeb25ed          -0.373     -5.45       +0.031     0         1      0.99        --
R21    ECO trial   aeb25ed          +0.054     0.000       +0.059     --        2      --          --
R22    clock tree  aeb25ed          +0.082     0.000       +0.086     --        --     --          --
R22    after rep.  aeb25ed          -0.034     -0.034      +0.059     0         --     --          --
R22    route (9)   aeb25ed          --         --          --         0         0      --          --
R22    ECO 1       aeb25ed          +0.044     0.000       +0.053     --        0      --          --
R22    sign-off    aeb25ed          -1.041     -18.03      +0.030     0         0      1.00        --
R23    ECO 2       aeb25ed          +0.057     0.000       +0.050     --        0      --          --
R23    sign-off    aeb25ed          +0.074     0.000       +0.058     0         0      1.01        --
R24    global rt.  aeb25ed          -1.208     -39.27      -0.148     0         --     --          --
R24    after rep.  aeb25ed          -0.102     -0.237      +0.059     0         --     --          --
R24    route (7)   aeb25ed          --         --          --         0         0      --          --
R24    ECO 1       aeb25ed          +0.089     0.000       +0.059     --        0      --          --
R24    ECO 2       aeb25ed          +0.088     0.000       +0.057     --        0      --          --
R24    sign-off    aeb25ed          +0.037     0.000       +0.059     0         0      1.01        --
R25    ECO 3       aeb25ed          +0.055     0.000       +0.055     --        0      --          --
R25    sign-off    aeb25ed          +0.064     0.000       +0.058     0         0      1.01        --
R27    ECO split   aeb25ed          +0.066     0.000       --         --        0      --          --
R27    sign-off    aeb25ed          +0.066     0.000       +0.057     0         0      1.01        --
R29    ECO split   aeb25ed          --         --          --         --        0      --          --
R29    sign-off    aeb25ed          +0.064     0.000       +0.057     0         0      1.01        --
R28    sign-off    aeb25ed          +0.064     0.000       +0.057     0         0      1.01        --
R30C   placement   aeb25ed (C)      -3.541     -222.7      +0.049     --        --     0.85        92,645
R30H   placement   aeb25ed (H)      -0.624     -19.98      +0.049     --        --     0.86        91,615
R30L   placement   aeb25ed (L)      -1.398     -79.64      +0.058     --        --     0.86        98,334
R30Q0  placement   aeb25ed (Q0)     -1.086     -18.16      +0.049     --        --     0.86        118,158
R30Q1  placement   aeb25ed (Q1)     -1.689     -38.20      +0.051     --        --     0.85        103,997
R30R   placement   aeb25ed (R)      -0.088     -0.136      +0.051     --        --     0.87        97,871
R30R   after rep.  aeb25ed (R)      +0.036     0.000       +0.051     --        --     0.87        97,871
R30H   after rep.  aeb25ed (H)      -0.320     -27.60      +0.050     0         --     --          --
R30R   after rep.  aeb25ed (R)      -1.233     -11.04      +0.049     0         --     --          --
R30R   after rep.  aeb25ed (R, 1.1) -0.200     -1.492      +0.125     0         --     0.94        108,654
R31    clock tree  aeb25ed (trial)  +0.112     0.000       +0.094     --        --     --          --
R31    global rt.  aeb25ed (trial)  -0.125     -0.508      +0.095     --        --     --          --
R33    placement   aeb25ed          +0.036     0.000       +0.051     --        --     0.87        97,871
R33    global rt.  aeb25ed          -0.200     -1.492      +0.125     0         --     0.94        108,654
R33    routed      aeb25ed          -0.254     -3.810      +0.023     0         9      --          --
R34T1  global rt.  aeb25ed (trial)  -0.203     -1.313      +0.125     0         --     0.93        105,370
R34T2  global rt.  aeb25ed (trial)  -0.851     -112.6      +0.127     0         --     0.91        105,950
R34T4  after rep.  aeb25ed (trial)  +0.026     0.000       +0.055     --        --     0.86        97,871
R37    global rt.  aeb25ed          -0.165     -3.147      +0.125     0         --     0.93        105,391
R37    routed      aeb25ed          -0.269     -3.164      -0.038     0         0      --          --
R37    ECO size    aeb25ed          +0.063     0.000       +0.054     0         --     0.95        108,433
R37    sign-off    aeb25ed          +0.063     0.000       +0.054     0         1      0.95        108,433
R38a   global rt.  aeb25ed (trial)  -0.193     -2.515      +0.125     0         --     --          --
R38b   global rt.  aeb25ed (trial)  -0.162     -0.639      +0.124     0         --     --          --
R38d   global rt.  aeb25ed (trial)  -0.313     -3.217      +0.121     0         --     --          --
R39    placement   aeb25ed          +0.036     0.000       +0.051     --        --     0.87        97,871
R39    global rt.  aeb25ed          -0.172     -2.109      +0.124     0         --     --          --
R39    routed      aeb25ed          -0.212     -1.139      -0.001     0         0      --          --
R39    ECO size    aeb25ed          +0.053     0.000       +0.054     0         --     --          --
R39    sign-off    aeb25ed          +0.053     0.000       +0.054     0         0      0.95        108,479
R42    after rep.  61370d8          -0.045     -0.282      +0.115     0         --     --          --
R42    sign-off    61370d8          +0.089     0.000       +0.065     0         0      0.95        108,327
R43    ECO split   61370d8          +0.089     0.000       +0.065     0         0      --          --
R43    sign-off    61370d8          +0.089     0.000       +0.065     0         0      0.95        108,333
R44    sign-off    61370d8          +0.089     0.000       +0.065     0         0      0.95        108,333
=====  ==========  ===============  =========  ==========  =========  ========  =====  ==========  =======

Figures marked * are the synthesized count, since that database was not kept. R02 was a sign-off check of the R01 power grid (macros and grid), not a flow run.

R05 is the R04 placement taken on through the clock tree and global routing; R06 is the
CI flow from a clean clone of commit 970cc0b (60 minutes, all seven CI checks passed).
R07 is R05's clock-tree database routed (three rounds of the detailed router), filled,
streamed and signed off in full: its slack is sign-off's, with extracted parasitics
(hold at ff_n40C_1v95; the worst hold, -0.099 ns, is at tt), DRC counts the router's
violations and area is sign-off's cell area. R08 is a trial placement with the channel
row blocked, through global routing, before repair (hold not read there). R09 is the
CI flow from a clean clone of commit 106346e with an empty home folder (81 minutes
beside the R07 sign-off run; all seven CI checks passed).

R10 is sign-off's rtl check before and after the RTL change of commit aeb25ed (no flow
run). R11 is the data-flow floorplan on the netlist of commit 453faba through
placement, the old clock tree and global routing (global routing before repair; hold
there at ff). R12 is the CI flow from a clean clone of commit 76438ac (68.5 minutes, all
seven CI checks passed), the first placement of the RTL of commit aeb25ed on the new
floorplan; its area is the floorplan check's cell area. R13 is the clock trunk stage on
the tree of R08 (no timing). R14 is the CI flow from a clean clone of commit 4318156
(57.7 minutes, all seven passed) taken on through the planned tree, the trunk stage and
global routing (overflow of the first global route, then after repair and its
incremental routes). R15 is the planned clock tree on the R11 placement,
after repair. R16 is one round of the detailed router on the R14 global routes; DRC is
the router's count, and the stage then crashed before writing. The CI flow from a clean
clone of commit b41d65a, the last change to what CI runs in this series, passed all seven
checks in 57.4 minutes (its placement was not compared with R14's).

R17 is the R14 global routes routed from a DEF with the trunks held (20 rounds). R18 is
a set of pin-access trials (no table row). R20 is a trial layout close to commit
9db09ff's floorplan, made partly by trial scripts, routed and signed off as a trial
(hold at ss there, into a capture flop's scan input). R19 is the committed flow of
commit e28a866 from placement to a routed database with no router violation, then
signed off in full with ``--record`` (DRC there is the deck's count, hold the worst at
any corner). The CI flow from a clean clone of commit
e28a866 with an empty home folder passed all eight checks in 55.5 minutes.

R21 is the first form of the ECO stage on the R19 routed database, by hand in a work
tree; its slack is the ECO's own after repair, on extracted parasitics, and its import
stopped on diodes in a busy cell's padding. R22 is the flow of commit 17e0acc from the
R19 placement, with the tree that has no mixed clock net, then the first ECO round and
a full sign-off run; R23 is the second ECO round on it and its sign-off run. ECO rows
give the ECO's own slack after repair, on extracted parasitics, and the router's
violations after its last pass. The CI flow from a clean clone of commit d49ff03 with
an empty home folder passed all eight checks in 55 minutes, and so did the one from a
clean clone of commit 3ecdb41 (68 minutes, beside the R23 checks).

R24 is the R23 clock-tree database taken through the trunk stage with its antenna
diodes, routing and both ECO rounds with the scripts of commit 4998beb, then ``make
signoff``; its rows read as R22's and R23's. The CI flow from clean clones of commits
a7e060b and 4998beb with an empty home folder passed all eight checks (63 and
57 minutes, beside the R24 run). R25 is a third ECO round on the R24 database (commit
bb97fc9, whose flow files are those of the run's work tree), then the final stage and
``signoff run --record`` with the project's own checks.

R26 was a clean clone of commit ccb6863 with an empty build folder and ``make
signoff``; it was stopped in placement once the split ECO round was written, and
decided nothing. R27 and R29 take R25's third-round database through the split ECO
round (5_7) with the scripts of commits c8c6cb9 and f2fd43f, then ``make signoff``; R29
was signed off again with ``--record`` on the pending list of commit 3ceb9c3. The R27
ECO row is the project's own reading of its routed output (flow SDC, max extraction),
before sign-off; the split round repairs no timing, so it reports no slack of its own.
R28 is the run of release 1.0: a clean clone of commit f2fd43f with an empty home and
build folder and ``make signoff``, started at 21:51 UTC, with ``make handoff`` in the same
clone beside its sign-off step; at 00:30 UTC the clone was fast-forwarded to commit
a666273, which changes no flow input, so that sign-off read the current pending list. Every database equals the one of
R25 or R29 that it repeats, byte for byte, and its sign-off figures equal R29's; its
verdict is SIGNOFF OPEN with only the 'tool:' rows open. The CI flow from a clean clone
of commit a666273 with an empty home folder passed all eight checks in 67 minutes,
beside R28 at the lowest priority.

R30 is the set of mapping trials for release 1.1 (``r30_mapping_trials.rst``): each
netlist synthesized with the trial script of commit 00d2eb7 and placed by the flow of
commit 8c044d5 in a folder of its own, with 4 threads; the letter names the trial, and
the row after repair is one setup repair pass on the placed database, which
``flow/place.tcl`` now runs. Area there is standard-cell area without the taps.
The three later rows are global routing after repair: H and R with 1.0's clock tree,
then R with the 1.1 tree (flow files of commit 3872ec4).
R31 is the 1.1 clock tree built on R28's placed database with the flow files of commit
06327de: the tree stage, the trunk stage and global routing with its repair; the
clock tree row is the tree stage's slack after repair.
The CI flow from a clean clone of commit 143fc66 with an empty home folder, the first
with the 1.1 mapping, passed all nine checks in 71 minutes beside the R30 and R31 runs;
its placement equals trial R's after repair (+0.036 ns, +0.051 ns).
R32 is two trials of the antenna repair margin in the global-route stage on R28's
trunk-stage database (``r32_antenna_margin_trials.rst``); their slack equals R28's.
R33 is ``make signoff`` in a clean clone of commit c30207a, the first detailed routing
of release 1.1; it was stopped in its first ECO round, since nine shorts between held
clock trunks and signal vias at SRAM pin edges were left after detailed routing
(``r33_first_routing_of_1_1.rst``, with R35 and R36). R34 is the trials for the goals
of cells, area and power (``r34_goal_trials.rst``). R35 stopped in the trunk stage on
its leaf-input spread with keep-outs of 1.5 um, and R36 is four trials of the keep-out
on R33's tree. R37 is the run of the flow of commit f85f9e4 from R33's tree-stage
database (``r37_release_1_1.rst``). R38a to R38d are trials of the trunk stage on R33's
tree, with signal keep-outs beside the trunks and coupling offsets per leaf, each taken
through detailed routing (R38c stopped in the trunk stage), read by the skew at ss on
the routed database (``r38_trunk_coupling_trials.rst``). R39 is ``make signoff`` of
commit dda41b1 from a clean checkout, release 1.1 (``r39_release_1_1.rst``). R40 and R41
are ``make signoff`` of commits 253ee47 and 918e4c5 from a clean checkout, each stopped
in or after the trunk stage, and R42 that of commit 61370d8, which failed sign-off's
electrical check on one net (``r40_r42_repairs_of_1_1.rst``; its global-route row is
after the repair, hold there at ff). R43 takes R42's build on from its size round with
the last split round of commit c8c95f6 and signs it off at commit c32f23a, release
1.1.1, and R43c rebuilds it from a clean checkout of c8c95f6 to the same databases and
GDS. R44 is ``make signoff`` of commit c159663 from a clean checkout, with the same
databases, verdict and figures (``r43_release_1_1_1.rst``).

Records: ``r01_first_synthesis.rst``, ``r02_macro_grid_floorplan.rst``,
``r03_multiplier_and_mapping.rst``, ``r04_ci_placement.rst``,
``r05_clock_tree_and_routing.rst``, ``r07_routing_and_signoff.rst``,
``r08_channel_blockage_trial.rst``, ``r10_rtl_constant_registers.rst``,
``r11_floorplan_trial.rst``, ``r12_ci_dry_run.rst``, ``r13_clock_trunk_stage.rst``,
``r14_global_routing_clean.rst``, ``r15_planned_clock_tree.rst``,
``r16_first_detailed_round.rst``, ``r17_route_from_def.rst``,
``r18_pin_access_trials.rst``, ``r19_routed_clean.rst``, ``r20_llr_floorplan_trial.rst``,
``r21_eco_trial.rst``, ``r22_tree_without_mixed_nets.rst`` (R22 and R23),
``r24_trunk_diodes_and_eco_repairs.rst`` (R24 and R25), ``r27_split_round.rst`` (R27
and R29), ``r28_clean_checkout.rst`` (R28, release 1.0), ``r30_mapping_trials.rst``
(R30), ``r31_clock_tree_trial.rst`` (R31),
``r32_antenna_margin_trials.rst`` (R32), ``r33_first_routing_of_1_1.rst`` (R33, R35
and R36), ``r34_goal_trials.rst`` (R34), ``r37_release_1_1.rst`` (R37),
``r38_trunk_coupling_trials.rst`` (R38a to R38d), ``r39_release_1_1.rst`` (R39),
``r40_r42_repairs_of_1_1.rst`` (R40 to R42), ``r43_release_1_1_1.rst`` (R43, R43c and R44). Pictures:
``r03_placed.png`` (R03a), ``r04_placed.png`` (R04), ``r07_routed.png`` (R07, met1 to
met4 of the GDS), ``r12_placed.png`` (R12), ``r14_placed.png`` (R14),
``r19_placed.png`` and ``r19_routed.png`` (R19), ``r23_routed.png`` and
``r23_routed_small.png`` (R23), ``r24_routed.png`` and ``r24_routed_small.png``
(R24), ``r25_routed.png`` and ``r25_routed_small.png`` (R25), ``r29_routed.png`` and
``r29_routed_small.png`` (R29, the same GDS as R28's but for its dates),
``r37_routed.png`` and ``r37_routed_small.png`` (R37), ``r39_routed.png`` and
``r39_routed_small.png`` (R39, release 1.1), ``r43_routed.png`` and
``r43_routed_small.png`` (R43, release 1.1.1), each by ``scripts/routed_picture.py`` on
its GDS. ``signoff.csv`` is generated: ``signoff run --record`` wrote it in run R43's
sign-off (release 1.1.1), and R44's wrote the same; release 1.1's was written by R39's, and release 1.0's by run
R29's second sign-off run (R28's wrote the same).
