// Decision qualifier gate

module mcr_decision_gate (
  input  logic decide,
  input  logic outcome,
  output logic qualifier
);

  assign qualifier = decide & outcome;

endmodule
