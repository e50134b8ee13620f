# every clock gate's scan enable held at 1, as the shift constraints alone would leave it
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICGx*"] -filter "name == SE"]
