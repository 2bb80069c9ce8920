# SIMULATION FOR THE OWN CHECKS
# Poppy runs the gate-level simulations of scripts/checks.mk in four states, with the kit's cell models and no
# specify blocks. Each run takes the file list files.f in its folder.
CHECK_SIM_THREADS ?= 4
CHECK_SIM_DEFINES ?=

# $(call check_sim,FOLDER,TOP,ARGUMENTS,LOG)
# The exit status is not used: each judging script reads the log and fails on a missing end marker.
# CHECK_SIM_DEFINES are macro definitions for every run, such as the derivative's entry count.
check_sim = (cd $(1) && poppy sim -f files.f --top $(2) -nospecify --threads $(CHECK_SIM_THREADS) \
  --build-threads $(CHECK_SIM_THREADS) $(addprefix -D ,$(CHECK_SIM_DEFINES)) $(3) > $(4) 2>&1) || true

# $(call check_activity,SAIF,SCOPE,FROM_PS)
check_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
