set insertion_limit_core 0.5
set insertion_limit_divided 0.5
set skew_limit_domain 0.05
set skew_limit_cross 0.05
