# Router commands

PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
PNR = laypnr -threads 8 -exit
