../../../rtl/icf_slicer.sv
icf_slicer_tb.sv
