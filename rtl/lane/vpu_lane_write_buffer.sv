// Bank write buffer: committed and scrubbed words waiting for a free bank slot.
// Entries are kept one per row, so a commit to a row already waiting replaces
// its word in place and a lookup never sees two candidates. A scrub write-back
// is taken only while no commit to its row is waiting or arriving, and only
// into a buffer that keeps a free entry for the next commit. A commit that finds
// no free entry takes the entry of a scrub word, which is dropped, and a scrub
// word goes to the bank ahead of a committed word only while at most one
// committed word waits.
module vpu_lane_write_buffer #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        clear,

  input  logic        commit_valid,
  input  logic [7:0]  commit_row,
  input  logic [41:0] commit_word,

  input  logic        scrub_valid,
  input  logic [7:0]  scrub_row,
  input  logic [41:0] scrub_word,

  input  logic [7:0]  lookup_row,
  output logic        lookup_hit,
  output logic [41:0] lookup_word,

  input  logic        port_free,
  input  logic        blocked_valid,
  input  logic [7:0]  blocked_row,
  output logic        drain_valid,
  output logic [7:0]  drain_row,
  output logic [41:0] drain_word,

  output logic        overflow
);

  logic              entry_valid [DEPTH];
  logic              entry_scrub [DEPTH];
  logic [7:0]        entry_row   [DEPTH];
  logic [41:0]       entry_word  [DEPTH];

  // row matches and entry kinds
  logic [DEPTH-1:0] commit_match;
  logic [DEPTH-1:0] scrub_match;
  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] drainable;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] committed;
  logic [DEPTH-1:0] droppable;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      commit_match[e] = entry_valid[e] && entry_row[e] == commit_row;
      scrub_match[e]  = entry_valid[e] && entry_row[e] == scrub_row;
      lookup_match[e] = entry_valid[e] && entry_row[e] == lookup_row;
      drainable[e]    = entry_valid[e] && !(blocked_valid && entry_row[e] == blocked_row);
      free[e]         = !entry_valid[e];
      committed[e]    = entry_valid[e] && !entry_scrub[e];
      droppable[e]    = entry_valid[e] && entry_scrub[e];
    end
  end

  // lookup
  always_comb begin
    lookup_hit  = |lookup_match;
    lookup_word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (lookup_match[e]) begin
        lookup_word = entry_word[e];
      end
    end
  end

  // allocation: the commit takes the lowest free entry, or else the lowest scrub
  // word, and a scrub word takes the next free entry
  logic [DEPTH-1:0] commit_allocate;
  logic [DEPTH-1:0] scrub_allocate;
  logic             commit_new;
  logic             scrub_new;

  logic [$clog2(DEPTH+1)-1:0] free_count;
  logic [$clog2(DEPTH+1)-1:0] committed_count;

  always_comb begin
    free_count      = '0;
    committed_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      free_count      = free_count + $bits(free_count)'(free[e]);
      committed_count = committed_count + $bits(committed_count)'(committed[e]);
    end
  end

  assign commit_new = commit_valid && commit_match == '0;
  assign scrub_new  = scrub_valid && scrub_match == '0 && !(commit_valid && commit_row == scrub_row)
                      && free_count >= $bits(free_count)'(commit_new) + 2;

  always_comb begin
    logic commit_placed;
    logic scrub_placed;
    commit_placed   = !commit_new;
    scrub_placed    = !scrub_new;
    commit_allocate = '0;
    scrub_allocate  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (free[e] && !commit_placed) begin
        commit_allocate[e] = 1'b1;
        commit_placed      = 1'b1;
      end else if (free[e] && !scrub_placed) begin
        scrub_allocate[e] = 1'b1;
        scrub_placed      = 1'b1;
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (droppable[e] && !commit_placed) begin
        commit_allocate[e] = 1'b1;
        commit_placed      = 1'b1;
      end
    end
    overflow = !commit_placed;
  end

  // Drain the lowest entry that the read in flight does not need. Once two
  // committed words wait, only they drain, so that scrub words never hold them
  // back by more than one slot. At most one entry is blocked, so one of the two
  // can always go.
  logic [DEPTH-1:0] drain_select;

  always_comb begin
    logic [DEPTH-1:0] candidates;
    logic             found;
    candidates   = committed_count >= 2 ? drainable & committed : drainable;
    found        = 1'b0;
    drain_select = '0;
    drain_row    = '0;
    drain_word   = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (candidates[e] && !found) begin
        drain_select[e] = port_free;
        drain_row       = entry_row[e];
        drain_word      = entry_word[e];
        found           = 1'b1;
      end
    end
    drain_valid = port_free && found;
  end

  // entry update
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (clear) begin
        entry_valid[e] <= 1'b0;
      end else if ((commit_match[e] && commit_valid) || commit_allocate[e]) begin
        entry_valid[e] <= 1'b1;
        entry_scrub[e] <= 1'b0;
      end else if (scrub_allocate[e]) begin
        entry_valid[e] <= 1'b1;
        entry_scrub[e] <= 1'b1;
      end else if (drain_select[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if ((commit_match[e] && commit_valid) || commit_allocate[e]) begin
        entry_row[e]  <= commit_row;
        entry_word[e] <= commit_word;
      end else if (scrub_allocate[e]) begin
        entry_row[e]  <= scrub_row;
        entry_word[e] <= scrub_word;
      end
    end
  end

endmodule
