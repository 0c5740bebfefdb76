# options of the place-and-route tool's own, by the flow command that takes them

# scan_en is held by case analysis, and its net would keep all its loads unbuffered
set ::tool_options(repair_design) {-case_ports}
