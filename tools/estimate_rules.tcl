# Wire estimates of every layout stage, sourced by the flow's load script in place of the
# platform's setRC.tcl (LAYER_PARASITICS_FILE)
#
# The platform's per-layer values priced the top's clock trunk 40 ps slow at FF before routing,
# and its global-route estimate read the spine's long nets 21% heavier than extraction. With the
# extraction rules read after them, every estimate foretells the extraction that routing will get;
# -flow keeps them in force where a platform script sets wire values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
