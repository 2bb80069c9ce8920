# Make include for the tools of each step: synthesis and equivalence, then layout.
include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk
include tools/eco.mk
