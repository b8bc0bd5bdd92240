# Tool command line for the sequential equivalence targets

# Compare one RTL module with its release 1.2 version
SEQ_EQUIV = tools/seq_equiv.sh
