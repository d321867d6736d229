The derivative's decisions.hex and short_frames.hex, written by the patched model
(model/make_cases.py in build/eco_source_filter1024). They hold the group filter
writes and the expected copies at the 1,024-word filter positions, and replace the
files of the same name in tests/cases, which releases 1.0 to 2.0 read.

make filter1024-source writes them again in the copy's tests/cases and fails when
they differ from these. After a change of the model patch, copy the two files from
build/eco_source_filter1024/tests/cases to this folder.
