# Command lines of the synthesis and layout tools, included by the Makefile

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr --version
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps
