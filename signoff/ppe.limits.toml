# Top level of the PPE, with four ppe_tile partitions.
kind = "block"
kit = "asap7"
cells = 52000                  # the top's own planned size, corrected from its first synthesis
                               # (52,512 cells, 21,223 flops of planned registers; estimate was 16,000)

[timing]
max_delay_ns = 0.840           # register-port crossings and asynchronous resets, one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.840              # 1.19 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 5.0                # register port, 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz, both clocks
uncertainty_ns = [0.008, 0.025]

# Descriptor interface, from the adjacent packet buffer
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Verdict interface, to the distant DMA engine
[[timing.port]]
name = ["vout_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Register port, on csr_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Test ports while in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clock and reset pins
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5              # the top's share of 3% per rail, bumps to tile pins; each tile has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_mpps"          # FIGURE mpps from the workload run: 400GbE minimum frames, each recirculated once
min = 595.0

[[goal]]
figure = "die_area_um2"        # outline frozen with the RTL: 559.44 x 349.65 um, 1.60:1
max = 195609.0
