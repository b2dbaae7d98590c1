read_db build/$::env(LEVEL)/placed.odb
write_def build/$::env(LEVEL)/placed.def
