# the flow's results folder; an ECO build or another run is judged with -D results=FOLDER
[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# budgets the locked limits leave to the implementation
[[timing.port]]
name = ["smp_*", "rpt_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface specification (Ports, Registers) ignores byte-address bits 1 and 0, and no register field lies above bit 15 of the write data"

# clock-domain crossings (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_valid", "u_regs.settings_acknowledge", "u_regs.settings_request", "u_regs.snapshot_acknowledge", "u_regs.snapshot_request"]
reason = "handshake flags of the settings transfer and the snapshot, each into a two-stage acq_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_register_reset.first", "u_register_reset.second"]
reason = "asynchronous assertion, synchronous release in pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_engine_reset.first", "u_engine_reset.second"]
reason = "asynchronous assertion, synchronous release in clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.settings_hold", "u_regs.snapshot_hold"]
reason = "held words, taken only when the synchronised request (settings) or acknowledge (snapshot) says they are stable"

# registers that synthesis moved or removed
[[retimed]]
registers = ["u_fft.step0_twiddle_index", "u_fft.step1_cosine", "u_fft.step1_sine",
    "u_input.step0_chirp_index", "u_input.step1_cosine", "u_input.step1_sine"]
reason = "Yosys folds the index register and the value register around each sine table into a registered table read"

[[retimed]]
registers = ["u_pair.bin_mask", "u_pair.context_mask", "u_pair.queue_data", "u_pair.queue_free"]
reason = "synthesis removes or merges register bits that it finds constant or equal to another register (the low bits of the transform-size mask, one bit of each report queue slot)"
