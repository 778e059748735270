module chip_trial ();

    toubkal_hdr u_block ();

endmodule
