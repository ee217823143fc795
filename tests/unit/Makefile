WORK      ?= /var/cache/fde-work/datapath
VERILATOR ?= verilator
PYTHON    ?= python3
JOBS      ?= 4
RTL       := ../../rtl
HERE      := $(CURDIR)
LMS_RTL   ?= $(RTL)/fde_lms.sv

XFORM_COMMON := $(RTL)/fde_pkg.sv $(RTL)/fde_delay.sv $(RTL)/fde_rndsat.sv $(RTL)/fde_cmul.sv \
                $(RTL)/fde_twiddle.sv $(RTL)/fde_commutator.sv
FFT_RTL  := $(XFORM_COMMON) $(RTL)/fde_dif_stage.sv $(RTL)/fde_fft.sv
IFFT_RTL := $(XFORM_COMMON) $(RTL)/fde_dit_stage.sv $(RTL)/fde_ifft.sv
DP_RTL   := $(XFORM_COMMON) $(RTL)/fde_dif_stage.sv $(RTL)/fde_dit_stage.sv $(RTL)/fde_fft.sv \
            $(RTL)/fde_ifft.sv $(RTL)/fde_bin.sv $(RTL)/fde_discard.sv $(RTL)/fde_slicer.sv \
            $(RTL)/fde_errbuf.sv $(LMS_RTL) $(RTL)/fde_datapath.sv \
            $(RTL)/sram_sp64x28.sv $(RTL)/sram_sp128x64.sv $(RTL)/sram_rf32x46.sv \
            $(RTL)/clock_gate.sv ../models/asap7_cells.sv \
            $(RTL)/mem/fakeram7_64x28.sv $(RTL)/mem/fakeram7_128x64.sv $(RTL)/mem/fakeregfile_32x46.sv

VFLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all sram fft ifft datapath negative twiddle
all: twiddle sram fft ifft datapath

sram: $(WORK)/bin/sram/Vsram_assert_tb
	$(WORK)/bin/sram/Vsram_assert_tb

# the committed table must match its generator
twiddle:
	mkdir -p $(WORK)
	$(PYTHON) gen_twiddle.py $(WORK)/fde_twiddle.sv
	diff $(WORK)/fde_twiddle.sv $(RTL)/fde_twiddle.sv

$(WORK)/bin/fft/Vfft_tb: $(FFT_RTL) fft_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module fft_tb -Mdir $(WORK)/bin/fft $(FFT_RTL) fft_tb.sv

$(WORK)/bin/ifft/Vifft_tb: $(IFFT_RTL) ifft_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module ifft_tb -Mdir $(WORK)/bin/ifft $(IFFT_RTL) ifft_tb.sv

# random initial state, so that error-path flops that miss the reset start unknown
SRAM_RTL := $(RTL)/sram_sp64x28.sv $(RTL)/sram_rf32x46.sv $(RTL)/clock_gate.sv ../models/asap7_cells.sv \
            $(RTL)/mem/fakeram7_64x28.sv $(RTL)/mem/fakeregfile_32x46.sv

$(WORK)/bin/sram/Vsram_assert_tb: $(SRAM_RTL) sram_assert_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module sram_assert_tb -Mdir $(WORK)/bin/sram $(SRAM_RTL) sram_assert_tb.sv

$(WORK)/bin/dp/Vdatapath_tb: $(DP_RTL) datapath_tb.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --x-initial unique --x-assign unique --top-module datapath_tb -Mdir $(WORK)/bin/dp $(DP_RTL) datapath_tb.sv

fft: $(WORK)/bin/fft/Vfft_tb
	for seed in 1 2 3; do \
	  $(PYTHON) gen_xform.py fft $(WORK)/fft_$$seed --seed $$seed && \
	  (cd $(WORK)/fft_$$seed && $(WORK)/bin/fft/Vfft_tb) || exit 1; \
	done

ifft: $(WORK)/bin/ifft/Vifft_tb
	for seed in 1 2 3; do \
	  $(PYTHON) gen_xform.py ifft $(WORK)/ifft_$$seed --seed $$seed && \
	  (cd $(WORK)/ifft_$$seed && $(WORK)/bin/ifft/Vifft_tb) || exit 1; \
	done

datapath: $(WORK)/bin/dp/Vdatapath_tb
	$(PYTHON) gen_datapath.py unit $(WORK)/dp_unit
	cd $(WORK)/dp_unit && $(WORK)/bin/dp/Vdatapath_tb +verilator+rand+reset+2 +verilator+seed+1
	for seed in 1 2 3; do \
	  $(PYTHON) gen_datapath.py mixed $(WORK)/dp_mixed_$$seed --seed $$seed && \
	  (cd $(WORK)/dp_mixed_$$seed && $(WORK)/bin/dp/Vdatapath_tb +verilator+rand+reset+2 +verilator+seed+$$seed) || exit 1; \
	done
	$(PYTHON) gen_datapath.py cancel-restart $(WORK)/dp_cancel_restart
	cd $(WORK)/dp_cancel_restart && $(WORK)/bin/dp/Vdatapath_tb +verilator+rand+reset+2 +verilator+seed+1

# every case below corrupts the expectation and must make its bench fail
define must_fail
	if ($(1)) > $(WORK)/negative.log 2>&1; then echo "NOT DETECTED: $(2)"; exit 1; else echo "detected: $(2)"; fi
endef

negative: $(WORK)/bin/sram/Vsram_assert_tb $(WORK)/bin/fft/Vfft_tb $(WORK)/bin/ifft/Vifft_tb $(WORK)/bin/dp/Vdatapath_tb
	$(call must_fail,$(WORK)/bin/sram/Vsram_assert_tb +case=1,single-port read and write in one cycle)
	$(call must_fail,$(WORK)/bin/sram/Vsram_assert_tb +case=2,tap regfile read and write of one word at one edge)
	$(PYTHON) gen_xform.py fft $(WORK)/neg_fft --flip 777 > /dev/null
	$(call must_fail,cd $(WORK)/neg_fft && $(WORK)/bin/fft/Vfft_tb,fft word 777 flipped)
	$(PYTHON) gen_xform.py fft $(WORK)/neg_fft_lat > /dev/null
	$(call must_fail,cd $(WORK)/neg_fft_lat && $(WORK)/bin/fft/Vfft_tb +latency=48,fft checked at latency 48)
	$(call must_fail,cd $(WORK)/neg_fft_lat && $(WORK)/bin/fft/Vfft_tb +latency=50,fft checked at latency 50)
	$(PYTHON) gen_xform.py ifft $(WORK)/neg_ifft --flip 1500 > /dev/null
	$(call must_fail,cd $(WORK)/neg_ifft && $(WORK)/bin/ifft/Vifft_tb,ifft word 1500 flipped)
	$(call must_fail,cd $(WORK)/neg_ifft && $(WORK)/bin/ifft/Vifft_tb +latency=50,ifft checked at latency 50)
	$(PYTHON) gen_datapath.py unit $(WORK)/neg_dp_flip --flip 40 > /dev/null
	$(call must_fail,cd $(WORK)/neg_dp_flip && $(WORK)/bin/dp/Vdatapath_tb,datapath beat 40 flipped)
	$(PYTHON) gen_datapath.py unit $(WORK)/neg_dp_d5 --delay 5 > /dev/null
	$(call must_fail,cd $(WORK)/neg_dp_d5 && $(WORK)/bin/dp/Vdatapath_tb,reference with D = 5)
	$(PYTHON) gen_datapath.py unit $(WORK)/neg_dp_d7 --delay 7 > /dev/null
	$(call must_fail,cd $(WORK)/neg_dp_d7 && $(WORK)/bin/dp/Vdatapath_tb,reference with D = 7)
	for mutation in cancel-ignored last-flush-missed step0-adapts upd-late; do \
	  $(PYTHON) gen_datapath.py unit $(WORK)/neg_dp_$$mutation --mutate $$mutation > /dev/null && \
	  if (cd $(WORK)/neg_dp_$$mutation && $(WORK)/bin/dp/Vdatapath_tb) > $(WORK)/negative.log 2>&1; then \
	    echo "NOT DETECTED: $$mutation"; exit 1; else echo "detected: $$mutation"; fi; \
	done
	$(PYTHON) gen_datapath.py mixed $(WORK)/neg_dp_sat --seed 3 --mutate sat-dropped > /dev/null
	$(call must_fail,cd $(WORK)/neg_dp_sat && $(WORK)/bin/dp/Vdatapath_tb,one saturation event dropped)
	$(PYTHON) gen_datapath.py cancel-restart $(WORK)/neg_dp_restart --mutate cancel-ignored > /dev/null
	$(call must_fail,cd $(WORK)/neg_dp_restart && $(WORK)/bin/dp/Vdatapath_tb,cancelled block updating before a restart)
