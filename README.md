# worsted-pcache

worsted-pcache is the pixel-launch parameter cache of one GPU shader engine.
It takes two attribute requests per cycle from the wave launcher, keeps locked primitives in eight hardened banks of six 256x64 SRAMs each, fetches missing primitives over the primitive ring, and returns two 384-bit attribute lines per cycle to the interpolators.
It is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the top level `pcache` around eight copies of the bank `pcache_bank`.

<img src="runs/images/bank-routed-third.png" width="200" alt="routed bank"> <img src="runs/images/top-routed-fix-fifth.png" width="400" alt="routed top">

The pictures show the routed bank of run `bank-route-third` (two columns of three SRAMs, the logic channel between them, the port edge at the bottom) and the routed top of run `top-fix-fifth` (eight banks in two rows, the spine between them, the port column on the east edge).

## Targets and results

The layout that gives SIGNOFF PASS at both levels is the bank of the clean builds of runs `make-signoff-first` and `top-cts-second` (equal figures) with the top of run `top-fix-fifth` (29 checks, setup +27.3 ps at SS and hold +18.8 ps at FF through the bank's views; flat across the hierarchy setup +29.9 ps, hold +6.3 ps, skew 72.4 ps, insertion 574.3 ps).
That top's clock trunks were left to the detailed router, and 876 of its segments lie off M6 and M7.

The flow now draws the clock trunks by script on their layers at both levels and holds them while the rest is routed.
The last clean `make signoff` (run `make-signoff-third`, commit `1dc864b`, empty build folder, 3 h 27 min) built both levels with it from RTL to GDS:

- 0 clock trunk segments off their layers at both levels (240 trunk nets in the bank, 609 at the top);
- its bank, whose trunks are drawn and whose hold is repaired after its route, gives SIGNOFF PASS (29 checks, also with `--release`: setup +24.7 ps at SS, hold +11.3 ps at FF);
- every own check passed (scan shift through all chains, the four-state check after reset, padding, reserved tracks and trunk layers at zero, bank utilization, channel widths, SLVT share);
- the top fails `slack` on three hold endpoints of the register ring's scan paths (-7.8 ps at SS, -2.1 ps at FF) and `record` (setup +0.7 ps against +27.3 ps recorded), and flat timing fails on the same hold path (-10.1 ps); flat skew is 68.7 ps and insertion 479.7 to 548.4 ps.

The top's fix stage repairs timing before its trunks are drawn, and the drawn trunks moved the ring's launch and capture clocks 39 ps apart; a repair after the drawing cost setup on the route that follows it (`runs/make-signoff-third.rst`).
The fix stage's repair now runs a second time on the routed top with the drawn trunks in place and kept, and the rest is routed again around them (on that top, run `top-fix-held`: setup +31.5 ps at SS, hold +12.8 ps at FF, 0 trunk segments off layer in the final report); `make_signoff_clean` stays pending until a clean run of that flow passes at both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency, uncontended | at most 9 cycles | 8 cycles | bench `+test=latency` |
| Return bandwidth, sustained | at least 768 Gb/s | 768 Gb/s | bench `+test=workload` |
| Bank setup slack, routed | 0 ps | +26.5 ps func SS, +876.9 ps shift SS (sign-off) | `bank-route-third` |
| Bank hold slack, routed | 0 ps | +0.9 ps at FF, +14.1 ps at SS (sign-off) | `bank-route-third` |
| Top setup slack, routed | 0 ps | +27.3 ps func SS through the bank's views (sign-off; final report +28.0 ps), +29.9 ps flat across the hierarchy; shift +868.8 ps | `top-fix-fifth` with its bank |
| Top hold slack, routed | 0 ps | +18.8 ps at FF through the bank's views (sign-off), +6.3 ps at FF flat (inside bank 5, to an SRAM) | `top-fix-fifth` with its bank |
| Bank utilization at RTL freeze | 52% | 52.7% placed (59.0% routed) at the earlier outline, moved to 52.0% at the freeze; 57.9% routed at the frozen outline | `bank-route-second`, `bank-route-third` |
| Channels between banks | at most 12 um | 11.96 um (11.836 um at the frozen outline) | `top-route-second` |
| SLVT share | at most 28% | 5.9% bank, 0.6% top | `bank-route-third`, `top-fix-fifth` |
| Core clock skew across the hierarchy | at most 100 ps | 72.4 ps at SS, 65.5 ps at FF, flat | `top-fix-fifth` with its bank |
| Core clock insertion across the hierarchy | at most 595 ps at SS | 574.3 ps flat (latest sink, an SRAM clock pin in bank 3) | `top-fix-fifth` with its bank |
| Static IR drop | 0.8% bank, 1.2% top | 0.547% bank; 0.649% top (VDD, 4.54 mV, worst inside bank 1) | `bank-route-third`, `top-fix-fifth` |
| Padding violations | 0 | 0 bank, 0 top | `bank-route-third`, `top-fix-fifth` |
| Reserved M7 track offenders | 0 | 0 bank, 0 top | `bank-route-third`, `top-fix-fifth` |
| Clock trunk segments off their layers | 0 | 0 bank, 0 top (clean build, trunks drawn); 876 on the signed-off top of `top-fix-fifth`, whose trunks the router drew | `make-signoff-third` |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make test` |
| Mutants caught, bank draw | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `bank-route-third` |
| Line and branch coverage | 90% | 100%, 100% | `make test` |
| Bank count and size | 8 banks; about 22,000 cells a bank, 13,000 at the top and 190,000 placed in all (estimates) | 8 banks: 23,622 cells a bank and 17,646 at the top synthesized, 206,066 placed in all (seven banks would give 182,996); kept at eight because the requirements fix 48 SRAMs, eight partitions in two rows of four and an eight-way hash | `make-signoff-first`, `top-fix-fifth`, `bank-place-85x137` with `top-place-first` |
| Sign-off | SIGNOFF PASS at both levels | bank PASS (28 checks on its clean build, 27 when run again on it later), top PASS (29 checks) | `top-cts-second` (bank), `top-fix-fifth` (top) |
| One clean `make signoff` | SIGNOFF PASS at both levels and every own check, within 5 hours | 3 h 27 min; bank PASS (29 checks), own checks pass, top FAIL (hold -7.8 ps at SS on 3 endpoints, record) | `make-signoff-third` (`1dc864b`) |

Runs are described in `runs/runs.rst`, each with the commit that made it, and `runs/signoff.csv` holds the figures of the last recorded sign-off run (written by `signoff run --record`).
Figures through the SRAMs rest on their typical-only timing view and are estimates.
Open items stand in `signoff/pending` with their figures.

The sign-off command does not time the two levels together, so `make flat-timing` links both final netlists with each level's extracted parasitics and measures slack, skew and insertion over every register and SRAM clock pin.
It, the scan shift through every chain, the four-state simulation after reset and the three manufacturability reports are the project's own checks, each seen to fail on a bad input (`make own-check-cases`, `make check-reports`, `make flat-timing-case`).

## RTL freeze

The RTL is frozen from the commit that adds this section.
From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

At the freeze the outline was set again from the measured cell area, and the floorplan settings in `flow/Makefile.flow` and `flow/Makefile.top` moved to it.
The runs up to `bank-route-second` and `top-route-second` used the earlier outline (bank 85 x 137.16 um, block 460.03 x 352.62 um); the later ones use the frozen outline.

| Item | Value |
|---|---|
| Bank standard-cell area after placement | 3,897.0 um² (run `bank-route-second`) |
| Bank SRAM area | 4,213.4 um² |
| Bank core at 52% utilization | 11,707.6 um², 85.698 x 136.62 um (506 rows) |
| Bank outline | 85.7 x 137.16 um |
| Bank pitch on the chip's M7 period, channel | 97.536 um, 11.836 um |
| Port column | 76 um |
| Block outline | 458.46 x 352.62 um, 1.300 to 1 |
| Die area | 161,662 um² |

## Use

The project needs these installed tools: the `signoff` command (the project's sign-off, configured in `signoff/`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model` only, Debian's `rumur`.
The ASAP7 kit is used as installed under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make test` | the CI sequence: lock, design, bench, coverage and mutants on the RTL, the bank flow to stitched placement with its early sign-off and floorplan check, the top's early sign-off on its netlist, and the check scripts' own cases |
| `make bank-place`, `make top-place` | one level through placement |
| `make bank-final-report`, `make bank-gds` | the bank through routing and its hold ECO to its GDS and final reports |
| `make signoff` | both levels from a clean checkout to GDS (the top routed beside the bank against its global-route views, then repaired against the finished bank's views in its ECO stage), their final reports, `signoff` at both levels (the bank's beside the top's ECO and fix stages) and every own check |
| `make top-route`, `make top-eco`, `make top-fix`, `make top-gds` | the top through detailed routing, through its post-route timing repair (repair, then global and detailed routing from scratch), through a last repair whose changed nets alone get new guides, the clock trunks drawn on M6 and M7 and that repair run again around them, and to its GDS |
| `make flat-timing` | timing, skew and insertion of the two levels together, after the sign-off runs (both modes at SS and FF, side by side) |
| `make own-checks` | scan shift through every chain of both levels and the four-state simulation |
| `make own-check-cases` | the own checks on their bad inputs |
| `make model` | the Murphi models of the protocol and the bank pipeline |
| `make check-reports` | the project's own checks on their good and bad cases |
| `make views` | the hand-off views in `build/views/`, from both levels' final databases as they stand (no flow stage runs): the top's GDS with the banks merged in and the bank's GDS, both abstracts, late and early Liberty models at SS, TT and FF, netlists with supply pins, SPEF, and the top's SDC for func and shift |
| `make abstract-tracks`, `make abstract-tracks-case` | the reserved M7 tracks of the top's abstract, on the abstract and on its bad case |
| `make model-timing` | the top's late and early models at SS and FF against the routed top, port by port |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts and their make fragments |
| `scripts/` | the project's own checks (padding, clock layers, reserved tracks, SLVT share, channels, floorplan and scan, flat timing, four-state and scan shift simulations) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the bank's design description (the top's is `design.json`) |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | table of runs and run records |
| `tests/cases/` | inputs that the project's checks are tested on |
