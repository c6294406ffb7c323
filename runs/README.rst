====
Runs
====

Each row is one run of the flow. A record of each run that decided something
is kept beside this table. WNS and TNS are setup at the slow corner in mode_a
from the flow's own reports, and hold is the worst hold slack at either
corner. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - 8972d5a
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 784,949 (logic, without ABC buffers)
   * - 002
     - ecc8f5b
     - placement
     - -0.163
     - -0.163
     - -
     - -
     - -
     - 971,397
   * - 003
     - ecc8f5b with the tree and route settings of d77cf6b
     - routed, GDS
     - -1.588 (sign-off -2.370)
     - -35.1
     - -0.278
     - 0
     - 0 (router)
     - 1,085,737
   * - 004
     - ECO on 003 (flow/eco.tcl)
     - ECO, GDS
     - -1.430 (own STA)
     - -
     - -0.057
     - 0
     - 0 (router), 39 antennas
     - -
   * - 005
     - 9b67495 with the floorplan and tree of fa71f24
     - clock tree (stopped)
     - +0.408 (single corner -0.019)
     - -
     - +0.023
     - -
     - -
     - -
   * - 006
     - 71e1dab, make signoff from a clean clone
     - placement (failed: setup margin cleared)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 007
     - fd740c2, make signoff from a clean clone
     - routed, GDS, ECO (stopped before sign-off)
     - -2.552 (slow corner alone); -2.257 after the ECO
     - -48.2
     - -0.226 slow, -0.209 fast
     - 0
     - 0 (router)
     - 1,006,437 (global route)
   * - 008
     - 7a686c7, make signoff from a clean clone (ECO stamp and check fixes of
       5c0dd94 and 1adeee4 brought in during the run)
     - routed, ECO, GDS, views, sign-off in all modes, own checks
     - -2.392 (sign-off)
     - -20.71 (sign-off, 23 endpoints)
     - -0.097 fast, -0.112 fast in shift (sign-off)
     - 0
     - 0 (router), 1 antenna
     - 1,009,897 (global route)
   * - 009
     - ac2ff79, make signoff from a clean clone, unmodified
     - routed, ECO, GDS, views, sign-off in all modes, own checks
     - -2.392 (sign-off)
     - -20.71 (sign-off, 23 endpoints)
     - -0.097 fast, -0.112 fast in shift (sign-off)
     - 0
     - 0 (router), 1 antenna
     - 1,009,897 (global route)
   * - 010
     - experiments on run 008's floorplan (fences, tree parted at RAMs)
     - placement, clock tree, global route
     - +0.390 at global route (flow's view, margin 0.4)
     - -
     - -
     - 0
     - -
     - -
   * - 011
     - 0f56998, make signoff from a clean clone; ECO crashed, resumed with
       the ECO of 2f505c5
     - routed, ECO, GDS, views, sign-off in all modes, own checks
     - +0.163 (sign-off)
     - 0
     - +0.051 fast (sign-off)
     - 0
     - 0 (router), 7 antenna nets
     - 1,008,090 (global route)
   * - 012
     - second ECO round on run 011 (68c19df), separate build
     - ECO, GDS; sign-off groups slack, electrical, clocks, antenna and the
       layout groups but DRC
     - +0.228 (sign-off)
     - 0
     - +0.051 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets
     - -
   * - 013
     - 2c62239, make signoff from a clean clone, nothing changed while it
       ran
     - routed, ECO, GDS, views, sign-off in all modes, own checks
     - +0.309 (sign-off); -0.536 at global route
     - 0
     - +0.025 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1,011,207 (global route)
   * - 013 trials
     - global route with SRAM hold first (1ac9131 tree stage), and ECO
       rounds of 0fb508e and 90d2044, on run 013's placement and routed
       layout, separate builds
     - global route; ECO, GDS
     - +0.254 at global route
     - 0
     - -0.047 fast at global route
     - 0
     - -
     - 1,011,965 (global route)
   * - 014
     - 1ac9131, make signoff from a clean clone, nothing changed while it
       ran, beside run 013
     - routed, ECO, GDS, views, sign-off in all modes (own checks still
       running at this record)
     - -0.131 (sign-off); +0.254 at global route
     - -0.131
     - -0.047 fast at global route
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1,011,965 (global route)
   * - 015
     - bd8a2db, make signoff from a clean clone, nothing changed while it
       ran; stopped at the views to give the machine to run 016
     - routed, ECO, GDS (no sign-off run)
     - +0.35 (ECO's own timing); +0.324 at global route
     - 0
     - -0.046 fast at global route; +0.06 after the ECO (own timing)
     - 0
     - 0 (router), 0 antenna nets after 3 ECO rounds
     - 1,013,107 (global route)
   * - 016
     - b5476f4 (release 1.0), make signoff from a clean clone, nothing
       changed in the clone while it ran; signoff run --release on the same
       build
     - routed, ECO, GDS, views, sign-off in all modes, hand-off and view
       checks, own checks
     - +0.289 (sign-off); +0.034 at global route
     - 0
     - -0.056 fast (sign-off, 4 SRAM data inputs)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1,011,713 (global route)
   * - 016 trial
     - a second ECO round on run 016's routed database, tree balance off,
       its own build
     - ECO, GDS
     - slack 63 of 63 pass (sign-off --only)
     - 0
     - pass (sign-off --only)
     - 0
     - 0 antenna nets; B_WEN and B_MEN slew 1.375 ns
     - -
   * - 016 mend trial
     - a mend round (flow/eco_mend.tcl of 27f08c8) on run 016's ECO
       result, its own build
     - mend, no GDS
     - +0.289 (sign-off --only)
     - 0
     - +0.031 fast (sign-off --only)
     - 0
     - 0 (router), 0 antenna nets (router); worst bank output 47.86 fF
     - -
   * - 017
     - 27f08c8 (release 1.1), make signoff from a clean clone, nothing
       changed in the clone while it ran; stages to the routed base reused
       from run 016 (same inputs); signoff run --release on the same build
     - ECO with mend rounds, GDS, views, sign-off in all modes (SIGNOFF
       PASS), hand-off and view checks, own checks
     - +0.289 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1.0299e+06 (sign-off figure)
   * - 018 power trial
     - 51430f0 (clock gates), flow to global routing in its own build
     - global route
     - +0.297
     - 0
     - -0.006 fast
     - 0
     - -
     - 981,244 (global route)
   * - 018
     - 087673f (release 1.2 candidate), make signoff from a clean clone
       and an empty build folder, nothing changed in the clone while it
       ran; signoff run --release on the same build
     - ECO with mend rounds, GDS, views, sign-off in all modes (SIGNOFF
       FAIL: slack, record), hand-off and view checks, own checks
     - -0.0556 (sign-off, one endpoint)
     - -0.0556
     - +0.030 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1.0063e+06 (sign-off figure)
   * - 018 mend trial
     - mend rounds with the setup bar (f967adc) on run 018's ECO result,
       its own build
     - mend, GDS, sign-off in all modes (SIGNOFF PASS, 29 groups, record
       not applicable)
     - +0.164 (sign-off)
     - 0
     - +0.030 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1.0063e+06 (sign-off figure)
   * - 019
     - 1acdd91 (link output counts a cut packet's beats)
     - make signoff from an empty build folder; release run: SIGNOFF FAIL
       (electrical, record)
     - +0.129 (sign-off)
     - 0
     - +0.030 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1.0032e+06 (sign-off figure)
   * - 019 mend trial
     - mend rounds with the electrical bar (84ac716) on run 019's main ECO
       result, its own build
     - mend, GDS, sign-off without drc and lvs (27 passed, record written)
     - +0.129 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, DRC not run
     - 1.0033e+06 (sign-off figure)
   * - 020
     - 84ac716 (mend rounds' electrical bar, scan fault copy)
     - make signoff from an empty build folder; release run: SIGNOFF PASS
       (30 groups); core tree insertion over 2.7 ns (own check)
     - +0.129 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1.0033e+06 (sign-off figure)
   * - 021
     - 2f6e693 (clock tree cut in the widest gap), release 1.2
     - make signoff from an empty build folder; release run: SIGNOFF PASS
       (30 groups)
     - +0.042 (sign-off)
     - 0
     - +0.035 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 9.999e+05 (sign-off figure)
   * - 022
     - cfedd82 (antenna diodes at SRAM pins and SRAM-driven gates), release 1.3
     - make signoff from an empty build folder; release run: SIGNOFF PASS
       (30 groups); GDS antenna check: no gate over the ratio
     - +0.024 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - 0
     - 0 (router), 0 antenna nets, deck clean
     - 1.0161e+06 (sign-off figure)
