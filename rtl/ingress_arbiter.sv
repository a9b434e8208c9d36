// Ingress read arbiter
module ingress_arbiter (
  input  logic [3:0]  request,
  input  logic [15:0] urgency,
  output logic [3:0]  grant
);

  // Serve the smallest urgency, the lower index on a tie
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      grant[index] = request[index];
      for (int other = 0; other < 4; other++) begin
        if (other < index) begin
          if (request[other] && urgency[4*other +: 4] <= urgency[4*index +: 4]) begin
            grant[index] = 1'b0;
          end
        end
        if (other > index) begin
          if (request[other] && urgency[4*other +: 4] < urgency[4*index +: 4]) begin
            grant[index] = 1'b0;
          end
        end
      end
    end
  end

endmodule
