read_db $::env(FLOW_RESULTS)/3_place.odb
write_def $::env(PICTURE_DEF)
