yosys -import

set out_dir $::env(OUT_DIR)

read_rtlil $out_dir/frozen.il
read_rtlil $out_dir/revised.il

# MATCHING
# Compare points are matched by name. Every other named wire is on the blacklist.
equiv_make -blacklist $out_dir/blacklist.txt frozen revised equiv
hierarchy -top equiv
write_json $out_dir/equiv.json

# CONE PROOFS
# Cells of the two revisions with the same type and the same inputs are merged first, so the SAT
# problems hold only the logic that differs. Without the merge, ezSAT had not finished the slice's
# identical cones after an hour.
opt_merge t:\$equiv %n
equiv_simple
tee -q -o $out_dir/status_cone.txt equiv_status

# Whatever the cones leave open gets an induction over all $equiv cells at once.
equiv_induct
tee -q -o $out_dir/status_induction.txt equiv_status
equiv_status -assert
