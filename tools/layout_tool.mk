# Place and route tool

LAYOUT_THREADS ?= 4
LAYOUT_PNR = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_PNR_LOG = -log
LAYOUT_PNR_VERSION := $(shell laypnr -version)
