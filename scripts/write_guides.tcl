# Route guides and DEF of a global-routed limmat_rop, for the congestion map

read_db $::env(GUIDES_DB)
write_guides $::env(GUIDES_FILE)
write_def $::env(GUIDES_DEF)
