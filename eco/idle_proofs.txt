# Equivalence jobs of the grade's idle gates: boundary module and case
tern_capture   paired
tern_grid      paired
tern_refl_est  paired
tern_regfile   paired
tern_capture   unpaired
tern_grid      unpaired
