file mkdir build/picture
read_db build/flow/results/asap7/loach_pfe/base/3_place.odb
write_def build/picture/placed.def
