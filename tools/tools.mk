# Tool commands and options, one fragment a step
include $(sort $(wildcard tools/mk/*.mk))
