Runs
====

One line a run of the flow. Slack is at SS (setup) and at the fast corner (hold)
from the flow's own constraints, in ps; overflow is global-route overflow; DRC is the
detailed router's count; utilisation and area are cells, taps and macros over the
core. The record of each run that decided something is named in the last column.

========  =======  ============  ========  ==========  =========  ========  ======  ===========  ==========  ==================
level     run      stage         WNS (ps)  TNS (ps)    hold (ps)  overflow  DRC     utilisation  area (um2)  record
========  =======  ============  ========  ==========  =========  ========  ======  ===========  ==========  ==================
tfs_lane  place 1  placement     -1577     -5,278,271  -11.3      0         n/a     63.5%        n/a         Lane through detailed placement
tfs_lane  place 2  placement     -1.1      -1.1        -11.7      0         n/a     53.0%        n/a         Lane through detailed placement
tfs_lane  place 3  placement     -39.2     -656.8      -11.8      0         n/a     53.0%        22,853      Lane through detailed placement
tfs_lane  cts 1    tree          -300.4    -1,130,823  -63.4      n/a       n/a     53.9%        23,263      Lane clock tree
tfs_lane  cts 2    tree          -157.7    -658        -33        n/a       n/a     n/a          n/a         Lane clock tree
tfs_lane  cts 3    tree          -97.5     -3,046      +14.2      n/a       n/a     n/a          n/a         Lane clock tree
tfs_lane  cts 4    tree          -50.5     -1,156      -64.9      n/a       n/a     n/a          n/a         Lane clock tree
tfs_lane  route 1  global route  -71.6     -576.9      -7.4       0         failed  56.0%        24,168      Lane routing
tfs_lane  route 2  tree          n/a       n/a         n/a        n/a       n/a     n/a          n/a         Lane routing
tfs_lane  route 3  global route  -70.7     -526.3      -6.7       0         failed  56.0%        24,165      Lane routing
tfs_lane  route 4  global route  -70.7     -526.3      -6.7       0         failed  56.0%        24,165      Lane routing
tfs_lane  place 4  placement     +11.1     0           -11.5      n/a       n/a     53.0%        22,842      Lane clock tree
tfs_lane  cts 5    tree          +5.2      0           -58.6      n/a       n/a     n/a          n/a         Lane clock tree
tfs_lane  route 5  GDS           +4.1      0           -4.6       0         0       55.8%        24,067      Lane routing
tfs_lane  eco 1    ECO route     +6.7      0           +15.0      n/a       failed  n/a          n/a         Lane repair round
tfs_lane  eco 2    ECO route     +6.7      0           +15.0      n/a       failed  n/a          n/a         Lane repair round
tfs_lane  place 5  placement     +11.1     0           n/a        n/a       n/a     53.0%        22,842      Lane clock tree
tfs_lane  cts 6    tree          -31.9     -256.7      +14.2      n/a       n/a     54.0%        23,245      Lane clock tree
tfs_lane  cts 7    tree          -31.9     -256.7      +14.2      n/a       n/a     54.0%        23,245      Lane clock tree
tfs_lane  route 6  GDS           +1.9      0           +1.4       0         0       56.0%        24,082      Lane routing
tfs_lane  eco 3    ECO repair    -64.3     -64.3       +1.4       n/a       failed  n/a          n/a         Top level clock tree
tfs_lane  eco 4    ECO route     n/a       n/a         n/a        n/a       613     n/a          n/a         Repair rounds on the routed lane and top
tfs_lane  eco 5    GDS (swaps)   +1.9      0           +1.4       n/a       0       56.0%        24,082      Repair rounds on the routed lane and top
tfs_lane  eco 6    GDS (swaps)   +1.9      0           +1.3       n/a       0       56.0%        24,082      Repair rounds on the routed lane and top
tfs_lane  rebuilt  GDS (eco 6)   +1.9      0           +1.3       0         0       56.0%        24,082      Rebuild from a clean checkout
tfs_lane  probe 1  ECO route     n/a       n/a         n/a        n/a       613     n/a          n/a         Repair rounds on the routed lane and top
tfs_lane  probe 2  ECO control   n/a       n/a         n/a        n/a       613     n/a          n/a         Repair rounds on the routed lane and top
========  =======  ============  ========  ==========  =========  ========  ======  ===========  ==========  ==================

Runs of the top
===============

One line for each run of ``tfs_top`` that decided something, in the same terms, with the
lanes timed by their Liberty models. Area is the top's own cells and taps.

========  ================  ========  ==========  =========  ========  =====  ===========  ===========================
run       stage reached     WNS       TNS         hold       overflow  DRC    area (um2)   record
========  ================  ========  ==========  =========  ========  =====  ===========  ===========================
place 4   placement         -463.9    -92,704     +4.9       --        --     5,046        Top level through detailed placement
place 5   placement         -381.8    n/a         n/a        --        --     n/a          Top level through detailed placement
place 6   placement         -62.7     n/a         +2.7       --        --     n/a          Top level through detailed placement
place 7   placement         -414.3    -23,923     -54.8      --        --     5,276        Top level clock tree
place 8   placement         -196.5    -36,376     +2.1       --        --     5,287        Top level through detailed placement
place 9   placement         -303.8    -31,328     +3.1       --        --     5,271        Top level through detailed placement
place 10  placement         -23.6     -181        +2.8       --        --     5,268        Rebuild from a clean checkout
cts 2     tree              -1,394.8  -516,978    -452.4     --        --     n/a          Top level clock tree
cts 6     tree              -1,285.5  -395,290    -364.4     --        --     n/a          Top level clock tree
cts 7     tree              -395.1    -55,449     -242.9     --        --     5,468        Top level clock tree
cts 10    tree (trunk)      -169.6    -10,520     -43.3      --        --     n/a          Top level clock tree
cts 11    tree (trunk)      -55.7     -2,051      -48.0      --        --     n/a          Top level clock tree
grt 11    global route      -35.3     -201        n/a        0         --     n/a          Top level clock tree
cts 12    tree (trunk)      -73.3     -1,250      +9.0       --        --     n/a          Top level clock tree
grt 12    global route      -85.5     -660        +12.4      0         --     n/a          Top level clock tree
route 12  GDS               -39.1     -237        +6.9       0         0      4,945        Top level sign-off on route 12
eco 1     GDS (no wire)     +7.7      0           n/a        --        --     4,945        Repair rounds on the routed lane and top
eco 2     GDS (2 nets)      +7.7      0           +6.9       --        0      4,945        Repair rounds on the routed lane and top
release   top eco           n/a       n/a         n/a        0         0      n/a          Release build and whole runs with the outline
views     hand-off views    n/a       n/a         n/a        --        --     n/a          Hand-off views
place 11  placement         -351.8    -25,548     +3.0       --        --     5,338        Top-level repairs and release 1.1
cts 13    tree (trunk)      -73.6     -1,379      +7.5       --        --     n/a          Top-level repairs and release 1.1
route 13  stopped           n/a       n/a         n/a        --        --     n/a          Top-level repairs and release 1.1
place 12  placement         -527.4    -41,474     +7.6       --        --     5,349        Top-level repairs and release 1.1
cts 14    tree (trunk)      -77.9     -2,099      +10.3      --        --     n/a          Top-level repairs and release 1.1
route 14  GDS               -7.1      -12.9       +4.8       0         1      n/a          Top-level repairs and release 1.1
eco 3     GDS (5 nets)      +5.6      0           n/a        --        --     n/a          Top-level repairs and release 1.1
eco 4     GDS (10 nets)     +5.6      0           n/a        --        0      n/a          Top-level repairs and release 1.1
tap eco   GDS (9 nets)      +5.6      0           n/a        --        0      n/a          TAP MBIST_STAT ECO and release 1.2
========  ================  ========  ==========  =========  ========  =====  ===========  ===========================
