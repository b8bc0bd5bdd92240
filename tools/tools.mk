# Tool command lines for the Makefile

# Synthesis
SYNTH = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out

# Layout steps run OpenROAD commands in the place-and-route tool
PNR = laypnr -threads $(THREADS) -no_splash -exit

# The ECO stage extracts with OpenROAD, as the sign-off does
EXTRACT = openroad -threads $(THREADS) -no_splash -exit

# Pictures come from OpenROAD itself, since the place-and-route tool draws none
IMAGE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Equivalence check of a netlist against the RTL
EQUIV = tools/eqcheck.sh

# Four-state simulation
SIM = poppy sim

# Log lines that mean a constraint matched nothing
SYNTH_MISSES = \[SDC-002\]
PNR_MISSES = \[WARNING STA-[0-9]+\] .*(not found|does nothing|is empty)

# $(call check_log,LOG,PATTERN): stop if the log holds a line of the pattern
check_log = if grep -E '$(2)' $(1); then echo "$(1): constraints name objects that do not exist"; exit 1; fi
