f64362d079a66e17c8a99150b9a84ba4b9468f2e78a0e44dbf4c6dc42bb29c74  rpr_fsu.lef
