# ============================================================================
# top_hooks.tcl : layout tool settings for the top's repairs
# ============================================================================

# The tool's repairs buffer nets into and over hardened blocks against
# crosstalk, which no limit of the project asks for. On the top they strung
# up to 18 buffers on each PCS net into the east banks and missed setup there
# by 76 ps. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Setup repair took the input buffer off rd_ready, and a port that meets
# logic with no buffer fails the electrical check. Port buffers are kept.
set_opt_config -keep_port_buffers 1
