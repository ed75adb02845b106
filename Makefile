# Walpole-ARQ build
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all
all: test

include $(sort $(wildcard mk/*.mk))
