# Extraction of a written database in a session of its own, for the ECO stage: the extractor orders every
# net's wire in the database it reads, and the detailed router can't read some of the ordered wires (a final
# point with an extension after a turn, at a port or a partition pin, is taken for a diagonal: DRT-1010), so
# the ECO stage keeps its own wires as the router wrote them and reads the extraction from here.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
