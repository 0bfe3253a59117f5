## Hand-off views

`make handoff` writes what chip integration receives into `build/handoff/`, for both levels, from the
final databases as they stand (`build/flow/l2c_bank/final.odb` and `build/flow/issoire_l2c/final.odb`).
It builds no database, so a missing one fails the target. `make signoff` runs `make handoff` at its end,
after both levels are built. The partition's GDS, LEF, Liberty, netlist and SPEF are the views that its
own flow stages write, copied. The top's are written by the commands in the table, each view in an
openroad session of its own, so that no view sees another corner's delays. None of the views is
committed. `build/handoff/MANIFEST.sha256` lists the 20 views with their checksums.

| View | Partition (`l2c_bank`) | Top (`issoire_l2c`) | Made by |
|---|---|---|---|
| GDS | `l2c_bank/l2c_bank.gds` | `issoire_l2c/issoire_l2c.gds` (partitions merged in) | copies of `final.gds` from `finish.tcl` |
| LEF | `l2c_bank/l2c_bank.lef` | `issoire_l2c/issoire_l2c.lef` | `flow/common/views.tcl` (`FLOW_VIEW=lef`) |
| Liberty, slow, typical, fast | `l2c_bank/l2c_bank_{slow,typ,fast}.lib` | `issoire_l2c/issoire_l2c_{slow,typ,fast}.lib` | partition: `flow/common/views.tcl`; top: `scripts/handoff/liberty.tcl`, over the partition's view of the same corner |
| Netlist | `l2c_bank/l2c_bank.v` | `issoire_l2c/issoire_l2c.v` | copies of `final.v` from `finish.tcl` (fill cells included) |
| SPEF, slow and fast | `l2c_bank/l2c_bank_{slow,fast}.spef` | `issoire_l2c/issoire_l2c_{slow,fast}.spef` | `flow/common/extract.tcl` (the kit's rules, capacitance 12% higher and lower) |
| SDC, func and shift | `l2c_bank/l2c_bank_{func,shift}.sdc` | `issoire_l2c/issoire_l2c_{func,shift}.sdc` | `scripts/handoff/sdc.tcl` |
| Clock and reset tree reports | | `trees/clock-*.rpt`, `trees/reset-*.rpt` | `make clock-trees` (`scripts/handoff/trees.tcl`, `tree_reports.py`) |

Paths are under `build/handoff/`. The SDC files are the committed constraints of `flow/sdc/` as OpenSTA
reads them on the final layout at the slow corner and writes them back (`write_sdc`). Each port budget
is then a plain `set_input_delay` or `set_output_delay` with the register clock pin nearest the mean clock
arrival as `-reference_pin`, so the files need neither the sign-off helper that the committed constraints
source nor a layout. The reasons for the exceptions stand as comments in the committed files only.

`make sdc-check` times each level and mode at the slow corner twice, under the committed file and under
the written one, and fails unless the worst setup and hold slacks agree within 1 ps. On top-19 over
route-07d both levels and modes agreed (top, func: setup +0.0651 ns, hold +0.2075 ns).

`make clock-trees` reads the hand-off netlists and SPEF of both levels flat in sta, one session for each
mode and corner, and writes one report for each clock (core_clk, bank_clk_div, bank_clk0 to bank_clk3,
cfg_clk and dma_clk in the functional mode, scan_clk in the shift mode) and for each reset (core_rst_n,
cfg_rst_n, dma_rst_n). A clock, reset or report section that the sessions do not give fails the target,
and `make clock-trees-test` shows that on a bad case (`tests/cases/clock_trees_bad.sdc`). Excerpts of the
reports of run top-19 over route-07d stand in `runs/clock-trees-top-19.rst`. There,
`make -j3 handoff HANDOFF_THREADS=1` took 554 s from an empty `build/handoff` (views and tree reports,
before `sdc-check` joined the target) and `make sdc-check` 138 s.

The two checks join the own checks beside sign-off. Each has a bad case in `tests/cases/` that
`make own-check-tests` runs and that must fail.

| Target | Script | Checks |
|---|---|---|
| `clock-trees`, `clock-trees-test` | `scripts/handoff/trees.tcl`, `tree_reports.py` | every clock, reset and report section present in both modes and corners |
| `sdc-check`, `sdc-check-test` | `scripts/handoff/sdc_check.tcl`, `run_sdc_check.sh` | the written SDC times as the committed one at the slow corner |
