.DEFAULT_GOAL := place

include tools/synth.mk
include tools/layout.mk
include tools/equiv.mk

.PHONY: place
place: place-rxlane place-rxfab pictures
