# repair buffers added after the power grid come without supply connections
read_db $::env(IN_DB)
global_connect
write_db $::env(OUT_DB)
