.DEFAULT_GOAL := all

include tools/*.mk

.PHONY: all
all: ci-flow
