fft_tb.sv
icg_model.sv
../../../rtl/rumilly_fft_engine.sv
../../../rtl/rumilly_fft_loader.sv
../../../rtl/rumilly_twiddle_rom.sv
../../../rtl/rumilly_sram_bank.sv
../../../rtl/rumilly_sram_capture.sv
../../../rtl/rumilly_sram_pilot.sv
../../../rtl/rumilly_clock_gate.sv
../../../macros/fakeram7_64x256.sv
../../../macros/fakeram_256x64.sv
../../../macros/fakeregfile_128x64.sv
