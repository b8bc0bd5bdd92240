# Tool command line for the sequential equivalence targets

# Compare one RTL module with its version in the reference release
SEQ_EQUIV = tools/seq_equiv.sh
