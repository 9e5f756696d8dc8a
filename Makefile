# Phobos-DCC build

.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

-include mk/*.mk

help:
	@echo "targets: model bench flow-slice flow-top check signoff"

.PHONY: help
