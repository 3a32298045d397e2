.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

===================
Stirling-PFE Runs
===================

1 Table
=======

Every run that decided something is listed below, failed ones included.
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner (FF) for hold, in ps, with 5% OCV and the specification's
uncertainty. Before the clock tree, clocks are ideal and hold is not
judged. DRC counts the deck's markers beyond those of stock blocks; the
router's own markers are given in the records. Area is the standard-cell area in um2 (macros and partitions
excluded). A record of each run stands beside this table.

======== ========== ============== ============ ======== ======= ====== ======== ===== ======== ========================
Run      Commit     Level          Stage        WNS      TNS     Hold   Overflow DRC   Area     Record
======== ========== ============== ============ ======== ======= ====== ======== ===== ======== ========================
P01      7f9ad0f    pfe_partition  synthesis    -42.8    -4005   --     --       --    1,662    p01_first_synthesis.rst
P02      933ae37    pfe_partition  placement    +231.2   0       --     --       --    1,942    p01_first_synthesis.rst
E01      93db2b0    pfe_engine     placement    -78.4    -253    --     --       --    2,628    e01_first_placement.rst
E02      933ae37    pfe_engine     placement    +124.1   0       --     --       --    2,054    e01_first_placement.rst
P03      001535c    pfe_partition  signoff      +202     0       +9.0   0        0     --       p03_partition_backend.rst
P04      60c831b    pfe_partition  signoff      +149     0       +9.7   0        0     2,201    p03_partition_backend.rst
B01      acf8684    both           mutants      --       --      --     --       --    --       b01_mutants.rst
P05      69fef4f    pfe_partition  signoff      +149     0       +9.7   0        0     2,201    p03_partition_backend.rst
E03      e5758ad    pfe_engine     signoff      +61.6    0       +13.5  0         0     --       e03_engine_backend.rst
E04      e5758ad    pfe_engine     signoff      +61.6    0       +13.5  0        0     --       e03_engine_backend.rst
P06      68b7bda    pfe_partition  signoff      +190.7   0       +5.0   0        0     2,179    e05_pins_and_port_branches.rst
E05      1fd9f41    pfe_engine     route        --       --      --     0        --    --       e05_pins_and_port_branches.rst
E06      68f5421    pfe_engine     route        --       --      --     0        --    --       e05_pins_and_port_branches.rst
E07      87c6122    pfe_engine     route        --       --      --     0        --    --       e05_pins_and_port_branches.rst
E08      30bf218    pfe_engine     signoff      +64.2    0       +5.5   0        0     2,122    e05_pins_and_port_branches.rst
E09      a75bc9c    pfe_engine     route        --       --      --     0        --    --       e05_pins_and_port_branches.rst
R01      dbd6ee6    both           make signoff +190.7   0       +5.0   0        0     2,179    e05_pins_and_port_branches.rst
E10      dbd6ee6    pfe_engine     signoff      +64.2    0       +5.4   0        1     2,123    e05_pins_and_port_branches.rst
E11      f6340aa    pfe_engine     signoff      +64.2    0       +5.8   0        0     2,123    e05_pins_and_port_branches.rst
P07      8803f16    pfe_partition  signoff      +152.7   0       +8.9   0        0     2,243    p07_outline_reset_and_margins.rst
E12      8803f16    pfe_engine     route        --       --      --     0        --    --       p07_outline_reset_and_margins.rst
E13      31a5716    pfe_engine     signoff      +74.6    0       +11.8  0        0     2,313    p07_outline_reset_and_margins.rst
R02      74d9c60    both           make signoff +152.7   0       +8.9   0        0     2,243    p07_outline_reset_and_margins.rst
R03      089f1f3    both           make signoff +152.7   0       +8.9   0        0     2,243    p07_outline_reset_and_margins.rst
T01      ac6fd83    both           tests        --       --      --     --       --    --       t01_test_results.rst
D01      f8a0814    both           diagnosis    --       --      --     --       --    --       d01_stuck_cell_diagnosis.rst
R04      0d78fe4    both           release      +152.7   0       +8.9   0        0     2,243    r04_release.rst
D02      60b5c54    pfe_partition  diagnosis    --       --      --     --       --    --       d02_distinguishing_loads.rst
R05      60b5c54    both           release      +152.7   0       +8.9   0        0     2,243    r05_release.rst
X01      3d46399    pfe_partition  ECO          +152.9   0       +8.9   0        0     --       x01_eco_development.rst
X01      a6beea3    pfe_engine     ECO          --       --      --     0        --    --       x01_eco_development.rst
C01      ce57883    both           CI 26.6 min  --       --      --     --       --    --       --
C02      0905b56    both           CI 14.9 min  --       --      --     --       --    --       --
R06      fa58a6c    both           release 1.1  +152.9   0       +8.9   0        0     2,244    r06_release_1_1.rst
C03      2d4e450    both           CI 14.1 min  --       --      --     --       --    --       --
P08      d8644e5+   pfe_partition  route        +180.4   0       +7.4   --       --    --       s01_spares_and_clock.rst
E14      d8644e5+   pfe_engine     route        +76.1    0       +8.9   --       --    --       s01_spares_and_clock.rst
P09      c9e3b02+   pfe_partition  route        +163.3   0       +10.8  --       --    --       s01_spares_and_clock.rst
E15      c9e3b02+   pfe_engine     placement    --       --      --     --       --    --       s01_spares_and_clock.rst
P10      c9e3b02+   pfe_partition  route        +135.5   0       +11.8  --       --    --       s01_spares_and_clock.rst
P11      c9e3b02+   pfe_partition  route        +149.8   0       +13.4  --       --    --       s01_spares_and_clock.rst
P12      55695e6    pfe_partition  route        +159.2   0       +11.9  --       --    --       s01_spares_and_clock.rst
E16      55695e6    pfe_engine     route        --       --      +8.1   --       --    --       s01_spares_and_clock.rst
E17      55695e6+   pfe_engine     route        --       --      --     --       --    --       s01_spares_and_clock.rst
E18      55695e6+   pfe_engine     route        --       --      --     --       --    --       s01_spares_and_clock.rst
E19      cda160f    pfe_engine     route        +83.5    0       +10.4  --       --    --       s01_spares_and_clock.rst
E20      cda160f+   pfe_engine     route        --       --      --     --       --    --       s01_spares_and_clock.rst
S01      8c40f6e    both           correlation  --       --      --     --       --    --       s01_spares_and_clock.rst
C04      8c40f6e    both           CI 16.9 min  --       --      --     --       --    --       --
R07      8c40f6e    both           release 2.0  --       --      --     --       --    --       r09_release_2_0.rst
S02      8c40f6e    pfe_engine     correlation  --       --      --     --       --    --       r09_release_2_0.rst
R08      755096c    both           release 2.0  --       --      --     --       --    --       r09_release_2_0.rst
R09      74cca1f    both           release 2.0  +158.9   0       +13.1  0        0     2,246    r09_release_2_0.rst
S03      74cca1f    pfe_engine     correlation  --       --      --     --       --    --       r10_release_2_0.rst
S04      74cca1f    pfe_engine     extraction   --       --      --     --       --    --       r10_release_2_0.rst
S05      6e38cca    pfe_engine     diagnosis    --       --      --     --       --    --       r10_release_2_0.rst
E21      6e38cca+   pfe_engine     route        --       --      --     --       --    --       r10_release_2_0.rst
C05      6e38cca    both           CI 18.0 min  --       --      --     --       --    --       --
R10      6e38cca    both           release 2.0  +158.9   0       +13.1  0        0     2,246    r10_release_2_0.rst
C06      fada428    both           CI 12.5 min  --       --      --     --       --    --       --
B02      229ce96+   pfe_partition  mutants      --       --      --     --       --    --       b01_mutants.rst
X02      3cc12a5    both           ECO          +158.9   0       +12.8  0        0     2,246    x02_metal_eco.rst
R11      3cc12a5    both           release 2.1  +158.9   0       +12.8  0        0     2,246    r11_release_2_1.rst
C07      c3a8e38    both           CI 24.1 min  --       --      --     --       --    --       --
======== ========== ============== ============ ======== ======= ====== ======== ===== ======== ========================

Runs P08 to P12 and E14 to E20 developed release 2.0; a commit with a
``+`` is the working tree on that commit, as the record says. Their slacks
are the flow's own at the final stage (E14 and E19: the flat timing check
at SS and FF). Run C04 is a CI dry run of the release 2.0 commit with four
jobs and three jobs a lane, beside the release run R07, so its time is not
one of an idle machine; all 11 steps passed. Run C05 is the same for
commit 6e38cca, beside the release run R10. Run R10 repeats the layouts
of run R09 and is the release run of release 2.0; run E21 is a working
tree on commit 6e38cca (``runs/e21_signoff_extraction.patch``) and was
stopped unsettled. Run C06 is a CI dry run of commit fada428 (the
release commit with its documents) with the default jobs on an otherwise
idle machine: 11 of 11 steps passed.

Run X02 developed the release 2.1 metal-only ECO on the release 2.0
layouts, in the working trees of the commits up to 3cc12a5; its adopted
layouts are those of the release run R11, and its slacks are the
partition's at sign-off (the engine's are +89.2 ps and +9.7 ps). Run B02
is the partition's mutant draw with the lane-order check, in the working
tree of commit 229ce96. Run C07 is a CI dry run with the release 2.1
steps in, beside the release run R11, so its time is not one of an idle
machine.

Runs C01 and C02 are CI dry runs: ``.ci/run`` in a fresh clone with an
empty HOME, on an otherwise idle machine, with the release 1.1 steps in.
All 14 steps passed in both. C01 ran the steps one after another and took
26.6 minutes, and C02, with the steps in three lanes side by side, took
14.9 minutes. The longest lane is the engine's function checks (750 s)
followed by its ECO bench (145 s). Run C03 repeated C02 on the release
1.1 commit with the partition's release sign-off beside it, so its time is
not one of an idle machine.
