# sf_slice build

.PHONY: all sim model synth flow ci signoff clean

all: flow

include tools/tools.mk
include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/route.mk
include checks.mk

clean:
	rm -rf build/*
