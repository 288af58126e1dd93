# IWATE-DFU build. Each area keeps its targets in mk/.
BUILD ?= build
PYTHON ?= python3
NUM_CORES ?= 8

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))
