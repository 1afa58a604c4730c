Runs
====

Each row is a run that decided something, newest last. Slack is setup at SS
(ideal clocks up to placement, the built tree after it) and hold the worst
over both corners, on the parasitics of the stage reached. Overflow is global routing's, where it was run on the placed
database. The number after a top placement is its bank count.

==========  ===============  ==========  ========  ========  ======  ========  =====  ===============  ==================
Level       Stage reached    RTL commit  WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area             Record
==========  ===============  ==========  ========  ========  ======  ========  =====  ===============  ==================
ere_bank    synthesis        e7251df     +140.6    0         n/a     n/a       n/a    9,007 um2        first_synthesis
ere         synthesis        e7251df     +338.4    0         n/a     n/a       n/a    2,681 um2 own    first_synthesis
ere_bank    placement        e7251df     +28.7     0         n/a     n/a       n/a    124.4 x 131.8    bank_place
ere         placement (8)    e7251df     -1038.0   -132617   n/a     n/a       n/a    525.3 x 324.0    top_place
ere         placement (8)    e7251df     +174.9    0         n/a     n/a       n/a    532.2 x 324.0    top_place
ere_bank    placement        7b36700     +4.6      0         n/a     n/a       n/a    150.3 x 116.6    bank_place
ere         power grid (6)   7b36700     failed    n/a       n/a     n/a       n/a    475.2 x 291.6    top_place
ere_bank    placement        41c4d82     +13.5     0         n/a     0         n/a    150.3 x 116.6    bank_place
ere         placement (6)    41c4d82     +183.1    0         n/a     1         n/a    475.2 x 291.6    top_place
ere_bank    clock tree       163101e     -1332.3   -388392   n/a     n/a       n/a    150.3 x 114.5    bank_gds
ere_bank    clock tree       163101e     -137.7    -57011    failed  n/a       n/a    150.3 x 114.5    bank_gds
ere_bank    clock tree       163101e     -14.1     -31       +5.9    n/a       n/a    150.3 x 114.5    bank_gds
ere_bank    global route     163101e     -35.4     -4302     +8.0    0         n/a    150.3 x 114.5    bank_gds
ere_bank    detailed route   163101e     failed    n/a       n/a     0         n/a    150.3 x 114.5    bank_gds
ere_bank    global route     163101e     +5.0      0         +6.0    0         n/a    150.3 x 114.5    bank_gds
ere_bank    detailed route   163101e     failed    n/a       n/a     0         n/a    150.3 x 114.5    bank_gds
ere_bank    detailed route   163101e     failed    n/a       n/a     0         n/a    150.3 x 114.5    bank_gds
ere_bank    clock tree       163101e     +4.5      0         +4.8    n/a       n/a    150.3 x 114.5    bank_gds
ere_bank    global route     163101e     +6.5      0         +8.0    0         n/a    150.3 x 114.5    bank_gds
ere_bank    detailed route   163101e     +22.9     0         +2.0    0         0      150.3 x 114.5    bank_gds
ere_bank    ECO              163101e     failed    n/a       n/a     0         n/a    150.3 x 114.5    bank_gds
ere_bank    ECO              163101e     +22.9     0         +2.0    0         0      150.3 x 114.5    bank_gds
ere_bank    sign-off         163101e     +17.5     0         +6.0    0         0      150.3 x 114.5    bank_gds
ere_bank    sign-off         163101e     +20.4     0         +5.9    0         0      150.3 x 114.5    bank_gds
ere         placement (6)    163101e     +102.3    0         n/a     n/a       n/a    475.2 x 287.3    top_route
ere         clock tree (6)   163101e     +28.3     0         +4.4    n/a       n/a    475.2 x 287.3    top_route
ere         global route     163101e     +11.8     0         +6.5    0         n/a    475.2 x 287.3    top_route
ere         detailed route   163101e     stopped   n/a       n/a     0         1,653  475.2 x 287.3    top_route
ere         clock tree (6)   f8cf6b0     +30.0     0         +4.6    n/a       n/a    475.2 x 287.3    top_route
ere         global route     f8cf6b0     +6.7      0         +6.1    0         n/a    475.2 x 287.3    top_route
ere         detailed route   f8cf6b0     +12.3     0         -2.0    0         0      475.2 x 287.3    top_route
ere_bank    sign-off         f8cf6b0     +20.4     0         +5.9    0         0      150.3 x 114.5    bank_gds
ere         sign-off         f8cf6b0     +3.2      0         -49.9   0         436    475.2 x 287.3    top_route
ere         sign-off         f8cf6b0     +8.6      0         -14.2   0         449    475.2 x 287.3    top_route
ere_bank    clock tree       9137651     +23.0     0         +6.3    n/a       n/a    150.3 x 114.5    bank_gds
ere_bank    global route     9137651     +5.5      0         +7.7    0         n/a    150.3 x 114.5    bank_gds
ere_bank    sign-off         9137651     +10.6     0         +6.3    0         0      150.3 x 114.5    bank_gds
ere         clock tree (6)   cb9b57b     +20.2     0         +3.1    n/a       n/a    475.2 x 287.3    top_grid
ere         global route     cb9b57b     +5.4      0         +7.2    0         n/a    475.2 x 287.3    top_grid
ere         detailed route   cb9b57b     n/a       n/a       n/a     0         0      475.2 x 287.3    top_grid
ere         sign-off         cb9b57b     -26.6     -47.6     +1.6    0         0      475.2 x 287.3    top_grid
ere_bank    clock tree       527dbf2     +23.0     0         +6.3    n/a       n/a    150.3 x 114.5    top_repairs
ere_bank    global route     527dbf2     +5.5      0         +7.7    0         n/a    150.3 x 114.5    top_repairs
ere_bank    detailed route   527dbf2     n/a       n/a       n/a     0         0      150.3 x 114.5    top_repairs
ere_bank    sign-off         bfcf501     +7.4      0         +6.5    0         0      150.3 x 114.5    top_repairs
ere         placement (6)    bfcf501     +120.3    0         n/a     n/a       n/a    475.2 x 287.3    top_repairs
ere         clock tree (6)   bfcf501     +29.7     0         +3.9    n/a       n/a    475.2 x 287.3    top_repairs
ere         global route     bfcf501     +11.3     0         +6.4    0         n/a    475.2 x 287.3    top_repairs
ere         detailed route   bfcf501     +30.2     0         -5.8    0         0      475.2 x 287.3    top_repairs
ere         ECO              bfcf501     stopped   n/a       n/a     0         1,689  475.2 x 287.3    top_repairs
ere_bank    clock tree       c24ddab     +23.0     0         +6.3    n/a       n/a    150.3 x 114.5    eco_reroute
ere_bank    global route     c24ddab     +5.7      0         +7.7    0         n/a    150.3 x 114.5    eco_reroute
ere_bank    detailed route   c24ddab     +1.3      0         -0.3    0         0      150.3 x 114.5    eco_reroute
ere_bank    ECO              db086c0     stopped   n/a       n/a     0         n/a    150.3 x 114.5    eco_reroute
ere_bank    sign-off         fd84b82     +8.8      0         +6.4    0         0      150.3 x 114.5    eco_reroute
ere         placement (6)    fd84b82     +76.6     0         n/a     n/a       n/a    475.2 x 287.3    top_rebuild
ere         clock tree (6)   fd84b82     +35.2     0         +3.7    n/a       n/a    475.2 x 287.3    top_rebuild
ere         global route     fd84b82     +6.4      0         +8.0    0         n/a    475.2 x 287.3    top_rebuild
ere         detailed route   fd84b82     +9.1      0         -1.9    0         0      475.2 x 287.3    top_rebuild
ere         ECO              fd84b82     +9.1      0         +8.0    0         0      475.2 x 287.3    top_rebuild
ere         sign-off         fd84b82     +2.3      0         -9.7    0         0      475.2 x 287.3    top_rebuild
ere         placement (6)    e5d482e     +114.4    0         n/a     n/a       n/a    475.2 x 287.3    top_slew
ere         clock tree (6)   e5d482e     +25.5     0         +3.3    n/a       n/a    475.2 x 287.3    top_slew
ere         global route     e5d482e     +5.8      0         +5.8    0         n/a    475.2 x 287.3    top_slew
ere         detailed route   e5d482e     +30.7     0         -4.1    0         0      475.2 x 287.3    top_slew
ere         ECO              e5d482e     +13.8     0         +8.0    0         0      475.2 x 287.3    top_slew
ere         sign-off         e5d482e     -1.6      -1.6      -21.7   0         0      475.2 x 287.3    top_slew
ere         ECO              27f9e3d     +13.8     0         +8.0    0         0      475.2 x 287.3    top_slew
ere         sign-off         27f9e3d     -8.1      -8.1      +3.0    0         n/a    475.2 x 287.3    top_slew
ere_bank    detailed route   fb87bdb     +1.3      0         -0.3    0         0      150.3 x 114.5    top_slew
ere_bank    ECO              fb87bdb     +11.2     0         +8.0    0         0      150.3 x 114.5    top_slew
ere_bank    sign-off         fb87bdb     +8.8      0         +6.4    0         0      150.3 x 114.5    top_slew
ere         global route     fb87bdb     +5.8      0         +5.8    0         n/a    475.2 x 287.3    top_slew
ere         detailed route   fb87bdb     +30.7     0         -4.1    0         0      475.2 x 287.3    top_slew
ere         ECO              fb87bdb     +8.3      0         +8.0    0         0      475.2 x 287.3    top_slew
ere         sign-off         fb87bdb     +22.6     0         +2.5    0         0      475.2 x 287.3    top_slew
ere_bank    clock tree       fb87bdb     +22.6     0         +5.3    n/a       n/a    150.3 x 114.5    hold_buffers
ere_bank    detailed route   520faa0     -5.7      0         -0.3    0         0      150.3 x 114.5    closure_run
ere_bank    ECO              520faa0     +7.4      0         +8.0    0         0      150.3 x 114.5    closure_run
ere_bank    sign-off         520faa0     +8.0      0         +6.7    0         0      150.3 x 114.5    closure_run
ere_bank    release bars     520faa0     +8.0      0         +6.7    0         0      150.3 x 114.5    closure_run
ere         placement (6)    520faa0     +97.6     0         n/a     n/a       n/a    475.2 x 287.3    closure_run
ere         global route     520faa0     +11.1     0         +5.6    0         n/a    475.2 x 287.3    closure_run
ere         detailed route   520faa0     +6.8      0         -16.3   0         0      475.2 x 287.3    closure_run
ere         ECO              520faa0     failed    n/a       n/a     0         0      475.2 x 287.3    closure_run
ere_bank    sign-off         a0e8ece     +8.0      0         +6.7    0         0      150.3 x 114.5    closure_run
ere         ECO              a0e8ece     +6.8      0         +8.0    0         0      475.2 x 287.3    closure_run
ere         sign-off         a0e8ece     +7.2      0         +0.2    0         0      475.2 x 287.3    closure_run
ere         ECO (stopped)    ce2b85a     +6.8      0         +12.0   0         393    475.2 x 287.3    far_clock_hold
ere         ECO (trial)      0dff2a2     +6.8      0         +12.0   0         0      475.2 x 287.3    far_clock_hold
ere         sign-off (trial) 0dff2a2     +10.6     0         +8.6    0         0      475.2 x 287.3    far_clock_hold
ere_bank    detailed route   0dff2a2     -1.7      0         -0.1    0         0      150.3 x 114.5    build_0dff2a2
ere_bank    ECO              0dff2a2     +10.4     0         +8.0    0         0      150.3 x 114.5    build_0dff2a2
ere_bank    sign-off         0dff2a2     +11.2     0         +5.8    0         0      150.3 x 114.5    build_0dff2a2
ere_bank    release bars     0dff2a2     +11.2     0         +5.8    0         0      150.3 x 114.5    build_0dff2a2
ere         placement (6)    0dff2a2     +83.8     0         n/a     n/a       n/a    475.2 x 287.3    build_0dff2a2
ere         global route     0dff2a2     +5.7      0         +8.0    0         n/a    475.2 x 287.3    build_0dff2a2
ere         detailed route   0dff2a2     +2.7      0         -10.1   0         0      475.2 x 287.3    build_0dff2a2
ere         ECO (stopped)    0dff2a2     +2.7      0         +12.0   0         3610   475.2 x 287.3    build_0dff2a2
ere_bank    clock tree       4c9c53a     +5.3      0         +5.7    n/a       n/a    148.6 x 114.5    build_4c9c53a
ere_bank    global route     4c9c53a     +8.8      0         +8.0    0         n/a    148.6 x 114.5    build_4c9c53a
ere_bank    detailed route   4c9c53a     +5.4      0         +0.2    0         0      148.6 x 114.5    build_4c9c53a
ere_bank    ECO              4c9c53a     +6.7      0         +8.0    0         0      148.6 x 114.5    build_4c9c53a
ere_bank    sign-off         4c9c53a     +3.8      0         +4.3    0         0      148.6 x 114.5    build_4c9c53a
ere_bank    release bars     4c9c53a     +3.8      0         +4.3    0         0      148.6 x 114.5    build_4c9c53a
ere         placement (6)    4c9c53a     +99.4     0         n/a     n/a       n/a    470.0 x 287.3    build_4c9c53a
ere         clock tree (6)   4c9c53a     +33.7     0         +3.4    n/a       n/a    470.0 x 287.3    build_4c9c53a
ere         global route     4c9c53a     +5.2      0         +7.8    0         n/a    470.0 x 287.3    build_4c9c53a
ere         detailed route   4c9c53a     +40.4     0         -0.9    0         0      470.0 x 287.3    build_4c9c53a
ere         ECO              4c9c53a     +12.5     0         +12.0   0         0      470.0 x 287.3    build_4c9c53a
ere         sign-off         4c9c53a     passed    0         -2.6    0         n/a    470.0 x 287.3    build_4c9c53a
ere         ECO              ff62317     +12.5     0         +12.0   0         0      470.0 x 287.3    apb_input_hold
ere_bank    sign-off         f1e0970     +3.8      0         +4.3    0         0      148.6 x 114.5    apb_input_hold
ere         sign-off         f1e0970     +36.9     0         +6.4    0         0      470.0 x 287.3    apb_input_hold
ere_bank    release bars     f1e0970     +3.8      0         +4.3    0         0      148.6 x 114.5    apb_input_hold
ere         release bars     f1e0970     +36.9     0         +6.4    0         0      470.0 x 287.3    apb_input_hold
==========  ===============  ==========  ========  ========  ======  ========  =====  ===============  ==================
