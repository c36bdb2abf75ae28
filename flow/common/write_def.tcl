# DEF of a saved layout, for sign-off and for tools that cannot read this database
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
