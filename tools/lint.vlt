`verilator_config

// KIT MODELS
lint_off -file "*sg13g2_sram/verilog/*"
lint_off -rule SPECIFYIGN

// RESET RULE
// SRAM pin and handshake registers clear at a clock edge from the same reset that clears the
// other registers asynchronously, as the plan requires.
lint_off -rule SYNCASYNCNET

// SCAN PORTS
// The scan inputs are read only once the chains are stitched after placement.
lint_off -rule UNUSEDSIGNAL -file "*rtl/gnss_engine.sv" -match "*scan_in*"

// MEMORY WORDS
// A point's parts are stored sign-extended to 16 bits, and only FFT_WIDTH bits are read back.
lint_off -rule UNUSEDSIGNAL -file "*rtl/gnss_fft*.sv" -match "*_word*"

// SPARE TIE CELLS
// The spare of each revision bit has its output open until a metal change connects it.
lint_off -rule PINCONNECTEMPTY -file "*rtl/gnss_metal_revision.sv"

// RESET SYNCHRONIZER STAGES
// Only the AXI slave reads its reset synchronizer's last stage beside the reset.
lint_off -rule PINCONNECTEMPTY -file "*rtl/gnss_engine.sv" -match "*rst_n_sampled*"
