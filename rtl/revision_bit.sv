// Revision bit

// Each bit of the version field is a tie cell of its own, so that synthesis
// keeps it a net of its own and a metal fix can change the revision.
module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
  end

endmodule
