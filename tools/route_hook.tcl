# Extraction of a routed layout that still has router violations: the
# extractor refuses a layout with shorts or opens unless asked to keep its
# result (the top's first detailed route, 1,485 faults). Sign-off's routing
# check counts those violations.
set extract_fault_args {-allow_connection_faults}
