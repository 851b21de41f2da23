include = ["signoff/txs_top.limits.toml", "signoff/txs_top.coverage.toml"]
design = "designs/txs_top.json"
patience = 4

[files]
synth = "build/txs_top/synth.v"
odb = "build/txs_top/final.odb"
gds = "build/txs_top/final.gds"

# scan flops are swapped in and chained after synthesis; the functional comparison holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

# write data bits that no register reads: CONTROL holds bits 0 and 1 alone, and a counter is cleared by a write of
# any value (interface specification, Registers)
[[allow]]
what = "unread_input"
names = ["cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "only CONTROL bits 0 and 1 are writable, and a counter is cleared by a write of any value (interface specification, Registers)"

# configuration port (interface specification, Configuration): the request crosses into clk through a two-flop
# synchronizer, with write flag, address and data held by the four-phase protocol; the acknowledge crosses back into
# cfg_clk the same way, and the read data is held on the engine side until the request falls
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
to = ["config_engine.request_sync.stage_1"]
reason = "the configuration request, brought into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["config_acknowledge"]
reason = "the configuration acknowledge, brought back into cfg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held by the master from before cfg_req rises until it sees cfg_ack high; the engine takes them only in the access cycle, which follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["config_engine.read_data_held"]
reason = "held from the access until the next request; cfg_rdata takes it as the acknowledge synchronizer's output rises"

# each reset is brought into every clock that needs it through a reset synchronizer (asynchronous assertion,
# synchronous release); the scan modes bypass them with test_mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "engine and configuration resets, each released into clk and cfg_clk through its own reset synchronizers; where a synchronizer's asynchronous assertion reaches the logic in front of a flop, that flop is cleared by the same reset, but for the configuration engine's access strobe and acknowledge, which take the configuration reset through a further two-flop synchronizer (config_engine.config_reset_edge_sync) and so change only at clk edges, and for the outputs ing_ready, cmp_ready, dsp_valid, rb_out_valid and cfg_ack, which the interface specification has fall as their reset is asserted"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs reach only the chains' scan data pins, which scan_en, held at 0 in the functional mode, does not select; shift.sdc times them against clk"

[[mode]]
name = "func"
sdc = ["constraints/txs_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txs_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "txs_bank"
lef = "build/txs_top/bank/txs_bank.lef"
gds = "build/txs_bank/final.gds"
lib = { slow = "build/txs_top/bank/txs_bank_SS.lib", typical = "build/txs_top/bank/txs_bank_TT.lib", fast = "build/txs_top/bank/txs_bank_FF.lib" }

# the completion check's timing test; the design's bench list holds its limit of twelve runs, so this run
# counts for coverage and mutants but is not one of the bench check's runs
[[extra_bench]]
top = "txs_tb"
files = ["tb/txs_tb_pkg.sv", "tb/txs_scoreboard.sv", "tb/txs_fabric.sv", "tb/txs_config_master.sv", "tb/txs_record_monitor.sv", "tb/txs_bank_env.sv", "tb/txs_tb.sv"]
plusargs = ["+test=completion_timing"]

# the configuration reset inside the access cycle of a register write, with a probe bound into the
# configuration engine that fails on any change of its access strobe between clk edges; the design's bench
# reaches into no instance, so the probe runs only here and in make access-probe, on the RTL, and the
# flattened design of a mutant run has no instance to bind it to
[[extra_bench]]
top = "txs_tb"
files = ["tb/txs_tb_pkg.sv", "tb/txs_scoreboard.sv", "tb/txs_fabric.sv", "tb/txs_config_master.sv", "tb/txs_record_monitor.sv", "tb/txs_bank_env.sv", "tb/txs_tb.sv", "tb/txs_access_probe.sv"]
plusargs = ["+test=config_access_reset"]
