// Window check of the link ingress against the subtract it replaced, for any captured word.
module window_check (
  input  logic [47:0] window_base,
  input  logic [47:0] window_mask,
  input  logic [47:0] window_end
);

  // DESIGN
  // The other inputs are left open and every register is cut to a free value, so the capture
  // register holds any word
  tof_link_ingress u_link (
    .window_base (window_base),
    .window_mask (window_mask),
    .window_end  (window_end)
  );

  // SUBTRACT FORM
  logic [47:0]     offset;
  logic            subtract_inside;
  (* keep *) logic same_inside;

  assign offset          = u_link.capture_word[47:0] - window_base;
  assign subtract_inside = ~|(offset & ~window_mask) & ~&(offset | ~window_mask);
  assign same_inside     = (u_link.inside_window == subtract_inside);

  // BOUNDS REGISTER
  // The history holds a mask of ones from bit 0 up, all zeros after reset, and an end of base + mask
  // modulo 2^48, which the reset state of zeros meets as well. Base and capture are free.
  always_comb begin
    assume ((window_mask & (window_mask + 48'd1)) == '0);
    assume (window_end == window_base + window_mask);
  end

endmodule
