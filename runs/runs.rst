Runs
====

Every run that decided something, newest last.
The first runs used the flow of the commit that follows them in the history (``56a864c`` for the bank's placement, ``e92e472`` for its first routing); each record from ``top-route-first`` on names its commits.
WNS and hold are the flow's final report at SS and FF, and a sign-off verdict is that of a full ``signoff run`` on the same layout.
Slack figures are at the slow corner (SS) with 5% derates on cells and nets, 10% on the SRAMs, and 30 ps setup uncertainty.
Before the clock tree, clocks are ideal and hold is shown against the 8 ps hold uncertainty only.
Figures through the SRAMs rest on their typical-only view and are estimates.

==========================  ==========  ==================  =========  =========  ========  ========  =====  ============================  ==========================
Run                         Level       Stage reached       WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Area                          Record
==========================  ==========  ==================  =========  =========  ========  ========  =====  ============================  ==========================
``bank-place-80x130``       bank        stitched placement  -0.6       -2.2       -8.8      n/a       n/a    80 x 130 um, 62.6% util.      bank-place-80x130
``bank-place-85x137``       bank        stitched placement  -1.6       -4.1       -10.6     n/a       n/a    85 x 137.16 um, 52.1% util.   bank-place-80x130
``top-place-first``         top         stitched placement  -323.3     -408.3     -8.1      n/a       n/a    460.0 x 352.6 um              top-place-first
``top-place-second``        top         stitched placement  -9.1       -11.6      -8.1      n/a       n/a    460.0 x 352.6 um              top-place-second
``bank-route-first``        bank        routed, GDS         -31.6      -772.6     +2.1      0         0      58.7% util., 26,948 cells     bank-route-first
``top-cts-first``           top         clock tree          n/a        n/a        n/a       running   n/a    insertion 507 to 530 ps       top-cts-first
``top-route-first``         top         routed, GDS         -176.3     -1729.6    -18.3     0         0      460.03 x 352.62 um            top-route-first
``bank-route-second``       bank        routed, GDS         +15.0      0.0        +2.3      0         0      59.0% util., 26,835 cells     bank-route-second
``top-route-second``        top         routed, GDS         -15.6      -60.1      -17.2     0         0      460.03 x 352.62 um            top-route-second
``bank-route-third``        bank        routed, GDS         +26.5      0.0        +0.9      0         0      57.9% util., 26,576 cells     bank-route-third
``top-route-third``         top         routed, ECO         -1321.8    -50097.1   -1.3      0         0      458.46 x 352.62 um            top-route-third
``top-eco-second``          top         routed, fix, GDS    +15.7      0.0        +3.5      0         0      458.46 x 352.62 um            top-eco-second
``top-eco-third``           top         routed, fix, GDS    +20.0      0.0        +4.9      0         0      458.46 x 352.62 um            top-eco-third
``make-signoff-first``      bank        routed, GDS         +29.9      0.0        +5.7      0         0      59.6% util., 27,831 cells     make-signoff-first
``make-signoff-first``      top         routed, fix, GDS    -44.9      -65.1      +5.1      0         0      458.46 x 352.62 um            make-signoff-first
``top-cts-second``          top         routed, fix, GDS    +16.7      0.0        +0.2      0         0      458.46 x 352.62 um            top-cts-second
``top-fix-second``          top         routed, fix, GDS    +16.5      0.0        -1.0      0         0      458.46 x 352.62 um            top-fix-second
``top-fix-third``           top         routed, fix, GDS    -10.3      -10.3      +18.6     0         0      458.46 x 352.62 um            top-fix-third
``top-fix-fourth``          top         routed, fix, GDS    -9.1       -9.1       +18.8     0         0      458.46 x 352.62 um            top-fix-fourth
``top-fix-fifth``           top         routed, fix, GDS    +28.0      0.0        +18.8     0         0      458.46 x 352.62 um            top-fix-fifth
``bank-trunks-drawn``       bank        detailed route      n/a        n/a        n/a       0         0      85.7 x 137.16 um              bank-trunks-drawn
``make-signoff-second``     bank        routed, GDS         +21.5      0.0        -4.7      0         0      85.7 x 137.16 um              make-signoff-second
``make-signoff-second``     top         routed, fix, GDS    +31.1      0.0        +18.8     0         0      458.46 x 352.62 um            make-signoff-second
``top-trunks-drawn``        top         routed, fix         +17.2      0.0        +11.0     0         0      458.46 x 352.62 um            top-trunks-drawn
``make-signoff-third``      bank        routed, ECO, GDS    +25.1      0.0        +11.3     0         0      85.7 x 137.16 um              make-signoff-third
``make-signoff-third``      top         routed, fix, GDS    +0.7       0.0        -2.1      0         0      458.46 x 352.62 um            make-signoff-third
``top-fix-held``            top         routed, fix         +31.5      0.0        +12.8     0         0      458.46 x 352.62 um            make-signoff-third
``make-signoff-fourth``     bank        routed, ECO, GDS    +25.1      0.0        +11.3     0         0      85.7 x 137.16 um              make-signoff-fourth
``make-signoff-fourth``     top         routed, fix, GDS    +31.5      0.0        +12.8     0         0      458.46 x 352.62 um            make-signoff-fourth
``make-signoff-fifth``      bank        routed, ECO, GDS    +7.8       0.0        +11.4     0         0      85.7 x 137.16 um              make-signoff-fifth
``bank-trunks-padded``      bank        clock trunks        +17.0      0.0        +12.0     0         n/a    85.7 x 137.16 um              bank-trunks-padded
``make-signoff-sixth``      bank        routed, ECO, GDS    +9.1       0.0        +8.0      0         0      85.7 x 137.16 um              make-signoff-sixth
``make-signoff-sixth``      top         routed, fix, GDS    +26.8      0.0        +19.5     0         0      458.46 x 352.62 um            make-signoff-sixth
``top-fix-sixth``           top         routed, fix, GDS    +25.9      0.0        +19.2     0         0      458.46 x 352.62 um            top-fix-sixth
``bank-place-count-order``  bank        stitched placement  n/a        n/a        n/a       n/a       n/a    53.93% util. (rank forms      bank-place-count-order
                                                                                                              57.83%, 57.25%)
``make-signoff-seventh``    bank        routed, ECO, GDS    +15.3      0.0        +6.2      0         0      85.7 x 137.16 um              make-signoff-seventh
``make-signoff-seventh``    top         routed, ECO, fix    n/a        n/a        n/a       0         0      458.46 x 352.62 um            make-signoff-seventh
``make-signoff-eighth``     bank        routed, ECO, GDS    +14.1      0.0        +8.9      0         0      85.7 x 137.16 um              make-signoff-eighth
``make-signoff-eighth``     top         routed, fix, GDS    +35.8      0.0        +21.2     0         0      458.46 x 352.62 um            make-signoff-eighth
==========================  ==========  ==================  =========  =========  ========  ========  =====  ============================  ==========================

========================  ==============================================================  ===================
Sign-off run              Verdict                                                         Record
========================  ==============================================================  ===================
``bank-route-first``      FAIL: mutants, crossings, record; open: slack, electrical       bank-route-first
``top-route-first``       FAIL: crossings, power, ir, parasitics, slack, electrical,      top-route-first
                          levels, record
``bank-route-second``     PASS, 27 checks                                                 bank-route-second
``top-route-second``      timing and layout groups: FAIL: ir, slack, electrical           top-route-second
``top-route-third``       timing group: open slack, electrical; layout group: 4 passed,   top-route-third
                          power and ir could not run without the bank's GDS
``bank-route-third``      PASS, 27 checks                                                 bank-route-third
``top-eco-second``        not ended: 21 checks passed (slack, ir, drc, lvs among them),   top-eco-second
                          electrical open (scan-enable slew, 48 unbuffered ports)
``top-eco-third``         PASS, 29 checks                                                 top-eco-third
``make-signoff-first``    bank: FAIL on record alone, then PASS, 28 checks, after         make-signoff-first
                          ``--record``; top: 12 passed, 17 stopped on a missing view
``top-cts-second``        bank: PASS, 28 checks; top: FAIL: clocks (one pin's slew), and  top-cts-second
                          levels and record until the bank had its own run, then PASS
``top-fix-second``        top: FAIL: slack alone (hold -1.0 ps at FF on one path), 29     top-fix-second
                          passed, clocks among them; bank: PASS, 27 checks (--record)
``top-fix-third``         top: stopped early (final report setup -10.3 ps)                top-fix-third
``top-fix-fourth``        top: FAIL: slack (setup -9.1 ps on one clock-gate enable) and   top-fix-fourth
                          record (cell area 2.7% over); 28 passed, clocks among them
``top-fix-fifth``         top: FAIL: record alone (cell area 2.7% over that of            top-fix-fifth
                          ``top-eco-third``), then PASS, 29 checks, after ``--record``
``make-signoff-second``   bank: FAIL: parasitics (one trunk net not extracted) and slack  make-signoff-second
                          (hold -4.7 ps at FF), 27 passed; top: FAIL: levels alone, 29
                          passed
``make-signoff-third``    bank: PASS, 29 checks, and PASS with ``--release``; top:        make-signoff-third
                          FAIL: slack (hold -7.8 ps at SS, 3 endpoints) and record
                          (setup +0.7 ps, hold), 28 passed
``make-signoff-fourth``   bank: PASS, 29 checks, and PASS with ``--release``; top:        make-signoff-fourth
                          PASS, 30 checks; every own check passed
``release-1.0``           bank: PASS with ``--release``, 29 checks; top: PASS with        release-1.0
                          ``--release``, 30 checks (the layout of make-signoff-fourth)
``make-signoff-fifth``    bank: PASS, 28 checks (with ``--record``); top: not reached     make-signoff-fifth
``make-signoff-sixth``    bank: first ECO FAIL: electrical alone (two pins' slew), 27      make-signoff-sixth
                          passed; after the ECO stage's slew repair PASS, 28 checks
                          (with ``--record``); top, resumed in the next session: FAIL:
                          electrical alone (two pins' slew on one long wire), 28
                          passed (with ``--record``); every own check passed
``top-fix-sixth``         top: PASS, 29 checks (with ``--record``), on the bank of         top-fix-sixth
                          ``make-signoff-sixth``; every own check passed, flat timing's
                          slew judgement among them
``make-signoff-seventh``  bank: PASS, 28 checks (with ``--record``) on the repaired RTL;  make-signoff-seventh
                          scan shift passed; top not laid out when the run was stopped
``make-signoff-eighth``   bank: PASS, 28 checks; top: PASS, 29 checks (both with           make-signoff-eighth
                          ``--record``); every own check passed, flat timing among them
========================  ==============================================================  ===================

