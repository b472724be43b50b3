module mmu_walker_arbiter #(
  parameter int N = 8
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] last,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;
  logic [N-1:0] upper;
  logic [N-1:0] upper_first;
  logic [N-1:0] request_first;

  // requests above the last grant go first
  always_comb begin
    for (int i = 0; i < N; i++) begin
      above[i] = |(last & ((N'(1) << i) - 1'b1));
    end
  end

  assign upper = request & above;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      upper_first[i] = upper[i] & !(|(upper & ((N'(1) << i) - 1'b1)));
      request_first[i] = request[i] & !(|(request & ((N'(1) << i) - 1'b1)));
    end
  end

  assign grant = (|upper) ? upper_first : request_first;

endmodule
