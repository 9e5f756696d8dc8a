# Phobos-DCC build

.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

-include mk/*.mk

help:
	@echo "targets: model bench flow-slice-views flow-top-final views test signoff scan-shift flat-timing budget-table clock-skew level-figures"

.PHONY: help
