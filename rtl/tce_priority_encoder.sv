// ============================================================================
// tce_priority_encoder.sv : two-level 4 x 4 priority encoder
// ============================================================================
// Position 4r+c sits in row r, column c. The lowest position wins: the first
// row that holds a request is chosen, then the first column within that row
// (Ray and Smith, "Design of an Iterative Pattern Recognition Processor",
// Section 3, Encoder). Each stage takes its inhibits from all rows or columns
// ahead of it at once instead of a ripple chain.
module tce_priority_encoder (
  input  logic [15:0] request,
  output logic [15:0] grant,
  output logic [3:0]  row_grant,
  output logic [3:0]  column_grant,
  output logic [3:0]  index,
  output logic        any,
  output logic        plural
);

  logic [3:0] row_request;
  logic [3:0] row_plural;
  logic [3:0] row_inhibit;
  logic [3:0] column_request;
  logic [3:0] column_inhibit;

  // Row requests and row plurality
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_request[r] = |request[4*r +: 4];
      row_plural[r]  = (request[4*r] & request[4*r+1])
                     | (request[4*r] & request[4*r+2])
                     | (request[4*r] & request[4*r+3])
                     | (request[4*r+1] & request[4*r+2])
                     | (request[4*r+1] & request[4*r+3])
                     | (request[4*r+2] & request[4*r+3]);
    end
  end

  // Row stage
  always_comb begin
    row_inhibit[0] = 1'b0;
    row_inhibit[1] = row_request[0];
    row_inhibit[2] = row_request[0] | row_request[1];
    row_inhibit[3] = row_request[0] | row_request[1] | row_request[2];
    row_grant      = row_request & ~row_inhibit;
  end

  // Column stage, fed by the chosen row only
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_request[c] = (row_grant[0] & request[c])
                        | (row_grant[1] & request[4+c])
                        | (row_grant[2] & request[8+c])
                        | (row_grant[3] & request[12+c]);
    end
    column_inhibit[0] = 1'b0;
    column_inhibit[1] = column_request[0];
    column_inhibit[2] = column_request[0] | column_request[1];
    column_inhibit[3] = column_request[0] | column_request[1] | column_request[2];
    column_grant      = column_request & ~column_inhibit;
  end

  // Outputs
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        grant[4*r+c] = row_grant[r] & column_grant[c];
      end
    end
    index[3] = row_grant[2] | row_grant[3];
    index[2] = row_grant[1] | row_grant[3];
    index[1] = column_grant[2] | column_grant[3];
    index[0] = column_grant[1] | column_grant[3];
    any      = |row_request;
    plural   = (|row_plural)
             | (row_request[0] & row_request[1])
             | (row_request[0] & row_request[2])
             | (row_request[0] & row_request[3])
             | (row_request[1] & row_request[2])
             | (row_request[1] & row_request[3])
             | (row_request[2] & row_request[3]);
  end

endmodule
