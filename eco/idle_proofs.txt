# Equivalence jobs of the grade's idle gates: boundary module, case, and for an unpaired job the
# unchanged submodules kept as black boxes
tern_capture   paired
tern_grid      paired
tern_refl_est  paired
tern_regfile   paired
tern_capture   unpaired  tern_corr_basis tern_corr_mac
tern_grid      unpaired  tern_grid_cell tern_grid_interp tern_grid_blend
