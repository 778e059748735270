// the top-level testbench with six extractor slots, in the block and in the
// bench's own count of extractor cycles
config toubkal_hdr_narrow;
  design work.toubkal_hdr_tb;
  instance toubkal_hdr_tb use #(.SLOTS(6));
  instance toubkal_hdr_tb.dut use #(.SLOTS(6));
endconfig
