# lamongan-sws build and test entry points

PYTHON ?= python3
BUILD  ?= build

RTL_PKG     := rtl/common/lsws_pkg.sv
RTL_SOURCES := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv)))

.PHONY: all help
all: help

help:
	@echo "make test       model tests, lint and the short top-level testbench (CI)"
	@echo "make model      Murphi models of the arbiter, the lane and the bounded-work lane"
	@echo "make synth      synthesis of the whole design"
	@echo "make pnr        full-size place and route, timing and bitstream"

-include mk/*.mk
