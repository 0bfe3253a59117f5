# Issoire-L2C

Issoire-L2C is the 128 KB unified L2 cache controller of an eight-issue VLIW DSP, in IHP SG13G2 at a
175 MHz core clock. It serves L1 program and data misses from four line-interleaved banks, any of its
four ways can be turned into addressable SRAM, and a DMA port on its own asynchronous clock reads and
writes that SRAM with snoops of the L1 data cache. Each bank is a hardened partition, `l2c_bank` (two
2048x64 data macros and two 64x64 tag macros), placed four times under the top level `issoire_l2c`. The
top holds the L1 ports and miss pipeline, the write-merge buffer, the crossbar with the 2:1 rate change
to the divided and gated bank clocks, the memory-side port, the DMA port, the configuration port and the
clock and reset unit.

![l2c_bank after detailed placement](runs/img/l2c_bank_placed.png)

The picture shows `l2c_bank` after detailed placement (run bank-07, commit bdbe390): the data macros
along the north edge, the tag macros along the south edge, the datapath band between them, and the
column of port registers, queue and control along the east edge, where every partition pin lies.

**Status: not signed off.** Both levels are at full size and placed. The partition has had a first
clock tree and route; the top has not. The sign-off command has not run in full on either level, and
the top misses its core clock by far at placement. Every known miss is listed in `signoff/pending`.

## Targets and measured results

The table gives each target against the latest measured figure, with the run and the commit that
produced it. Figures that rest on the SRAMs' Liberty models are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Top bench, 12 runs on RTL | all pass | 12 of 12 pass | CI run of ff552a1 | met |
| Partition bench, 12 runs on RTL | all pass | 12 of 12 pass | CI run of ff552a1 | met |
| Coverage, top (lines, branches) | 90%, 90% | 99.4%, 98.2% | CI run of ff552a1 | met |
| Coverage, partition (lines, branches) | 90%, 90% | 99.4%, 98.9% | CI run of ff552a1 | met |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | CI run of ff552a1 | met |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | CI run of ff552a1 | met |
| First beat of an L2 hit, running bank | at most 16 core cycles | 16 | bench hit_latency, ff552a1 | met, no margin |
| Stopped bank: first tag read after a request | within 3 bank cycles | not measured at the pins; a stopped-bank hit takes 16 core cycles | bench stopped_bank, ff552a1 | open |
| Sustained bank throughput | at least 5600 MB/s | 2567 | bench workload, ff552a1 | missed |
| Partition setup at placement, slow corner | WNS within -0.57 ns | -0.345 ns (TNS -0.77 ns, output port registers far from their pins) | bank-07, bdbe390 | met |
| Top core_clk setup at placement, slow corner | WNS within -0.29 ns | -3.07 ns (dma_clk -2.34, bank clocks +4.6, cfg_clk +1.58) | top-04, RTL of 448db0b | missed |
| Partition utilization | 56% | 56.4% of the free core area, core 1,799 x 964 um | bank-07, bdbe390 | met |
| Partition size | planned 15,000 cells, at most 45,000 synthesized | 18,249 cells (16,674 without buffers) at queue depth 2 | bank-synth-depth, 6aea7b6 | over plan by 20% |
| Top size | planned 16,000 cells, at most 48,000 synthesized | about 63,900 cells of logic (132,049 with 68,197 synthesis buffers), 13,329 flops | top-04, RTL of 448db0b | missed |
| Partition clock latency, skew | 5.1 ns, 0.7 ns | 1.45 to 1.71 ns inside the partition at global route (plus about 1.7 ns in the top) | route-02, before 813ffe0 | estimate |
| Partition hold buffers | at most 10% of cell area | 396 buffers, 1.4% | route-02, before 813ffe0 | estimate |
| Partition setup and hold after routing | no negative slack | global route only: setup -0.135 ns, hold +0.065 ns; detailed routing does not converge | route-02 | open |
| Top clock trees, routing, both modes and corners after routing | no negative slack | not run | | open |
| Skew and insertion at the top, IR drop, recovery and removal, restart latency script | specification | not run | | open |
| DRC and LVS, both levels | clean | not run (no GDS) | | open |

## Known weaknesses

The items below were found by probes or reasoning and are not yet fixed. They are listed here so that
no run hides them.

- A sweep of seeds 1 to 60 of the `dma`, `workload`, `stalls` and `races` runs passes (commit ff552a1).
  It found a DMA read-ordering fault (fixed in 0151e2e) and a snoop check stricter than the rules
  (fixed in ff552a1). The bench never puts an L1D accept in exactly the cycle of a DMA history lookup,
  so the same-cycle rule is checked only by the Murphi models.
- The throughput goal is missed by more than half. Banks are busy about half of the bank cycles; the
  L1 lines in flight per port, the DMA issue rate and refills (each a bank write and then a bank read
  for the requester) are the largest losses.
- The top holds 13,329 flops after synthesis against a plan of 16,000 cells: the crossbar's response
  buffers, the two line buffers of each L1 port and the DMA port's FIFOs and tracker are flip-flops.
- The hit latency is 16 core cycles, the limit, with none of the one-cycle margin of the plan.
- The write-merge buffer holds a snooped line only once the snoop's answer is dirty. The Murphi models
  check the stronger rule (hold from the snoop request on), which deadlocks with a write-back longer
  than the buffer; the weaker rule is not modelled. The pipeline model also predates the registered
  history lookup of the DMA port.
- Simulation: Verilator 5.046 did not re-evaluate a continuous net of the design after testbench class
  code changed an input `#1` after a clock edge. Both benches therefore change every design input only
  on a clock edge.
- Mutants that survive the top bench: `rsp_last` of an L1 port without reset (its value while no
  response is valid is not specified), two address bits of the snooped line that are always 0 inside
  the SRAM window, and the configuration slave's `~ack`, which the ports cannot reach.
- The partition's tree is balanced, so its port registers are not clocked early as the clock latency
  budget plans. The `bank_clk` pin stands 0.4 um outside the partition's die edge.
- No RTL freeze is declared yet.

## Sign-off

The project's sign-off is the `signoff` command installed on the machine; only its verdict SIGNOFF PASS
counts as signed off. Each level has its configuration in `signoff/` (`l2c_bank.toml`,
`issoire_l2c.toml`), which includes the locked limits of the specification (`*.limits.toml`, never
edited here). Every known miss stands in `signoff/pending` with its figure or reason. The project's own
scripts cover only what the command does not measure; of those, only the floorplan and scan target check
(`scripts/check_floorplan.tcl`) exists so far.

## Using the repository

Tools needed: the `signoff` command, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. `rumur` (Debian) is needed only for
`make model`. `build/` may be a link to a cache folder; CI starts from an empty one.

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs, in order:

| Step | What it checks |
|---|---|
| `lock` | the locked limits are unchanged |
| `function-bank`, `function-top` | `signoff run --only lock,design,bench,coverage,mutants` on each level |
| `bank-global-place` | the partition from synthesis through global placement; the flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `early-bank`, `early-top` | `signoff run --early` on the placed partition and on the synthesized top |
| `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed partition, after a bad case that must fail |

Other targets: `make bank-place` and `make top-place` (synthesis to detailed placement and the
slow-corner timing report of each level), `make bank-route` (clock tree, repair and routing of the
partition), `make model` (the Murphi protocol models, outside CI), `make signoff` (not yet complete: the
top has no routing stages).

## Documents

- `doc/specification.rst`: the block specification, with its floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, protocols, registers and the outcome of concurrent requests.
- `doc/microarchitecture.rst`: units, wrappers and the signals between them.
- `doc/design_review.rst`: the review findings, their fixes and the test or run that covers each.
- `runs/table.rst` and `runs/*.rst`: every flow run and the records of those that decided something.
