// Compare of one partner-table entry against the running minimum.
module min_select (
    input  logic [21:0] entry_cost,
    input  logic        entry_live,
    input  logic [21:0] minimum_cost,
    input  logic        later_wins,
    output logic        take
);

    logic less;
    logic equal;
    logic tie;

    assign less = entry_cost < minimum_cost;
    assign equal = entry_cost == minimum_cost;

    // Tie rule. This AND is the one gate that the respin changes. With later_wins low an equal cost keeps the
    // earlier entry, and with it high the later entry wins.
    assign tie = equal & later_wins;

    assign take = entry_live & (less | tie);

endmodule
