.PHONY: all test

all: test

include $(sort $(wildcard mk/*.mk))
