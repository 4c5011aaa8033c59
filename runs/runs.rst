.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

====================
Implementation Runs
====================

Every run that decided something is listed below, with the stage it reached.
Slack is at the slow corner (SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty) in
ps, hold at the fast corner. Before the clock tree, clocks are ideal. Area is
standard-cell area in um2 without taps and fill. A dash means the figure does
not exist at that stage. Top figures before detailed routing are the flow's
estimates. Run 004 was placed while the scan swap had left the crossings'
exceptions on bare clocks (run 005), so its slack is not comparable. From run
008 on, top figures are sign-off's; the DRC column counts the detailed
router's violations. Runs 018 and 019 start from run 017's routed top, and
run 019's figures are those of the ECO database (``cranefly_fec_eco``).
Runs 020 and 022 build nothing: run 020 sums run 019's power table by
unit, and run 022 runs the tile's mutant miters. Runs 023 and 024 are
revision 1.2 without sign-off, so their figures are the flow's estimates at
the global route (run 023: its third global route; area including the
framer repeaters), except run 024's slack and hold, which are sign-off's
(its slack check alone); its DRC column counts the detailed router's last
violations. Run 026 is the scout's global route of commit fc072cc, with
the flow's estimates. Run 028 starts from run 027's routed top. The tree
columns give the clock tree stage's report on its placement estimate
(``make top-clock-tree``): the largest offset of a port register from its
clock's mean arrival at SS, and the worst clock-pin slew of the registers
at TT, both in ps. Runs 027 and 028 share one tree, reported afterwards
with the same script. Run 029 is the last of its attempts at the global
route, with the flow's estimates; the clock report stopped it there. Run
030 routes that tree with the global route's port-skew gate at 45 ps, and
its tile is the same clone's build of run 013's tile. Run 031 builds
release 1.3 in one pass from an empty build folder and reproduces run
030's layouts byte for byte. Run 032 builds
nothing: it splits run 030's tile sign-off power by unit, kind and clock
part. Run 033 is the tile with its clock tree of BUFx4 (variant s4), built
from run 030's placement outside ``make`` and signed off on its own; its
power is 5.0946 mW against 5.6496 mW. Run 034 builds nothing: it sweeps
the RTL's crossings at hclk periods up to 5.3 ns and checks the decision
store's port timing in simulation.

=====  ============  ==========================  ==========  ======  ======  =====  ========  =====  ========  =========  =========  ==========================================
Run    Level         Stage reached               Commit      WNS     TNS     Hold   Overflow  DRC    Area      Tree skew  Tree slew  Record
=====  ============  ==========================  ==========  ======  ======  =====  ========  =====  ========  =========  =========  ==========================================
001    check_tile    synthesis                   8c3e518     --      --      --     --        --     1,947     --         --         001_tile_first_synthesis.rst
002    check_tile    global and detailed place   ca36fb2     +44.8   0       -0.3   --        --     2,038     --         --         002_tile_placement.rst
003    check_tile    GDS and sign-off            b326480     +113.0  0       +11.4  0         0      2,298     --         --         003_tile_route_and_signoff.rst
004    cranefly_fec  global and detailed place   061fd9d     +98.8   0       +11.4  --        --     --        --         --         004_top_placement.rst
005    cranefly_fec  global route                79915a9     +7.4    0       -16.4  0         --     --        --         --         005_top_clock_tree_and_route.rst
006    check_tile    GDS and sign-off            868bc68     +113.0  0       +11.4  0         0      2,298     --         --         006_tile_rebuild_and_signoff.rst
007    cranefly_fec  global route                12ed97c     +2.4    0       -27.4  0         --     --        --         --         007_top_route.rst
008    cranefly_fec  GDS and sign-off            c2638f9     -10.7   -10.7   -23.7  0         0      2,927     --         --         008_top_final_and_eco.rst
009    cranefly_fec  GDS and sign-off            374c65b     +1.5    0       -3.3   0         0      2,997     --         --         009_top_register_tree_clusters.rst
010    cranefly_fec  GDS and sign-off            a97db0f     +1.5    0       -3.3   0         0      2,997     --         --         010_top_eco_patches.rst
011    check_tile    GDS and sign-off            a97db0f     +113.0  0       +11.4  0         0      2,298     --         --         011_clean_make_signoff.rst
011    cranefly_fec  GDS and sign-off            a97db0f     +1.5    0       -3.3   0         0      2,997     --         --         011_clean_make_signoff.rst
012    cranefly_fec  GDS, partial sign-off       a8c4620     +14.7   0       -13.2  0         0      --        --         --         012_top_clock_buffers.rst
013    check_tile    GDS and sign-off            8c49d43     +78.7   0       +12.5  0         0      2,171     --         --         013_tile_at_52_percent.rst
014    cranefly_fec  GDS and sign-off            70e2ac7     -18.8   -18.8   -3.5   0         0      2,832     --         --         014_top_closure_margins.rst
014b   cranefly_fec  ECO and sign-off            c05e769     +11.4   0       +1.0   0         0      2,832     --         --         014_top_closure_margins.rst
015    cranefly_fec  GDS, partial sign-off       c0a8158     +8.9    0       -9.2   0         0      --        --         --         015_top_late_leaves.rst
016    check_tile    GDS and sign-off            c0a8158     +78.7   0       +12.5  0         0      2,171     --         --         016_clean_make_signoff.rst
016    cranefly_fec  GDS and sign-off            d899f23     +19.1   0       -3.4   0         0      2,839     --         --         016_clean_make_signoff.rst
017    check_tile    GDS and sign-off            141c289     +78.7   0       +12.5  0         0      2,171     --         --         017_clean_make_signoff.rst
017    cranefly_fec  GDS and sign-off            abecf6b     +8.4    0       +5.1   0         0      2,826     --         --         017_clean_make_signoff.rst
018    cranefly_fec  ECO trial, stopped          3fa9804     --      --      --     --        1      --        --         --         018_eco_incremental_route.rst
019    cranefly_fec  ECO and sign-off            656b893     +8.4    0       +5.1   --        0      2,826     --         --         019_crossing_reset_eco.rst
020    cranefly_fec  power by group of run 019   14db48e     --      --      --     --        --     2,826     --         --         020_power_by_group.rst
021    check_tile    GDS and sign-off            ea0029e     +78.7   0       +12.5  0         0      2,171     --         --         021_clean_make_signoff.rst
021    cranefly_fec  GDS and sign-off            ea0029e     +8.4    0       +5.1   0         0      2,826     --         --         021_clean_make_signoff.rst
022    check_tile    mutant miters, no stage     2d310c1     --      --      --     --        --     --        --         --         022_mutant_miters.rst
023    cranefly_fec  global route, three ways    f5bd512     +81.3   0       -0.3   0         --     2,974     --         --         023_top_revision_framer_over_tiles.rst
024    cranefly_fec  GDS, sign-off in part       32a9ea7     +25.2   0       +0.2   0         0      2,862     --         --         024_top_revision_route.rst
025    check_tile    views, no sign-off          12957b5     --      --      --     --        --     --        --         --         025_tile_rebuild_check.rst
026    cranefly_fec  global route, scout         fc072cc     +81.7   0       +4.5   0         --     2,839     --         --         026_top_signoff_findings.rst
027    check_tile    GDS and sign-off            fc072cc     +78.7   0       +12.5  0         0      2,171     --         --         027_clean_make_signoff.rst
027    cranefly_fec  GDS and sign-off            fc072cc     +8.7    0       +3.4   0         0      2,597     61.1       44.5       027_clean_make_signoff.rst
028    cranefly_fec  ECO and sign-off            02fc9e6     +21.4   0       +6.4   0         0      2,597     61.1       44.5       028_release_1_2.rst
029    cranefly_fec  global route, clock gate    d9e96b7     +68.5   0       +5.1   0         --     2,888     28.0       34.8       029_top_clock_tree_scouts.rst
030    check_tile    GDS and sign-off            c9a7ccd     +78.7   0       +12.5  0         0      2,171     --         --         030_release_1_3.rst
030    cranefly_fec  GDS and sign-off            c9a7ccd     +22.9   0       +7.3   0         0      2,646     28.0       34.8       030_release_1_3.rst
031    check_tile    GDS and sign-off, 1 pass    8a44463     +78.7   0       +12.5  0         0      2,171     --         --         031_release_1_3_one_pass.rst
031    cranefly_fec  GDS and sign-off, 1 pass    8a44463     +22.9   0       +7.3   0         0      2,646     28.0       34.8       031_release_1_3_one_pass.rst
032    check_tile    power table of run 030      288f9b7     --      --      --     --        --     --        --         --         032_tile_power_table.rst
033    check_tile    GDS and sign-off, s4 tree   69e4b38     +67.8   0       +9.9   0         0      2,110     --         --         033_tile_tree_for_power.rst
034    cranefly_fec  RTL simulation              2365727     --      --      --     --        --     --        --         --         034_port_timing_figures.rst
=====  ============  ==========================  ==========  ======  ======  =====  ========  =====  ========  =========  =========  ==========================================
