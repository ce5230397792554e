// Lookup of both ports' requests as a pair against the slot table, in a request stage and a decision stage.
module lookup (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  head_valid,
  input  wire [47:0] head_index,      // port p at [24*p +: 24]
  input  wire [15:0] head_tag,
  input  wire [5:0]  head_octant,
  output wire [1:0]  head_room,       // the queue may pop its head
  output wire [37:0] candidate_treelet, // port p at [19*p +: 19]
  input  wire [31:0] head_equal0,     // slots whose tag is port 0's candidate treelet
  input  wire [31:0] head_equal1,
  input  wire        lookup_stop_next,  // the stop of the next cycle, registered here beside the decision
  input  wire [31:0] resident,
  input  wire [31:0] filling,
  input  wire [31:0] managed,
  input  wire [31:0] zero0,
  input  wire [31:0] zero1,
  input  wire        limit0,
  input  wire        limit1,
  input  wire [31:0] victim,
  input  wire        victim_valid,
  input  wire [31:0] alternate,
  input  wire        alternate_valid,
  input  wire [1:0]  park_room,
  input  wire        refill_room,        // the refill queue has room, with no claim arriving
  input  wire        refill_room_second, // it has room beside the claim arriving
  input  wire [1:0]  new_take,
  output reg         claimed_valid,   // claim of the last cycle, applied at this edge
  output reg  [31:0] claimed_select,  // zero without a claim
  output wire [4:0]  claimed_slot,
  output reg  [18:0] claimed_tag,
  output reg         claimed_managed,
  output wire [31:0] claim_written,   // slot that this cycle's claim takes, zero without a claim
  output wire [31:0] increment0,
  output wire [31:0] increment1,
  output wire [1:0]  park_write,
  output wire [41:0] park_entry,      // port p at [21*p +: 21], {bank, tag, row, octant}
  output reg  [1:0]  new_valid,
  output reg  [41:0] new_entry,
  output wire [1:0]  hit_count,
  output wire [1:0]  miss_count
);

  function [4:0] encode;
    input [31:0] one_hot;
    integer k;
    begin
      encode = 5'd0;
      for (k = 0; k < 32; k = k + 1) begin
        encode = encode | ({5{one_hot[k]}} & k[4:0]);
      end
    end
  endfunction

  // REQUEST SKID
  // Two entries a port in the hub between the queue head and the request register, and every request
  // passes through them. The queue pops its head whenever the second entry is free, which is a flop
  // here, so the pop never waits for the decision and its select does not return to the foot late in
  // the cycle. The tag compare then starts from these flops instead of the foot, a cycle later. With one
  // entry taken and one filled in every cycle, a port still moves one request a cycle.
  wire [1:0]  advance;                // the request register takes the candidate
  wire [1:0]  candidate_valid;
  wire [34:0] candidate [0:1];        // {index, tag, octant}

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : g_skid
      reg  [1:0]  skid_valid;         // the second entry is valid only behind the first
      reg  [34:0] skid_first;
      reg  [34:0] skid_second;

      wire [34:0] head_data;
      wire pop;
      wire drain;                     // the first entry goes to the request register

      assign head_data = {head_index[24*p +: 24], head_tag[8*p +: 8], head_octant[3*p +: 3]};
      assign head_room[p] = !skid_valid[1];
      assign pop = head_valid[p] && !skid_valid[1];
      assign drain = advance[p] && skid_valid[0];

      assign candidate[p] = skid_first;
      assign candidate_valid[p] = skid_valid[0];
      assign candidate_treelet[19*p +: 19] = skid_first[34:16];

      always @(posedge clk) begin
        if (!rst_n) begin
          skid_valid <= 2'b00;
        end else begin
          skid_valid[0] <= skid_valid[1] || (skid_valid[0] && !drain) || pop;
          skid_valid[1] <= skid_valid[0] && !drain && (skid_valid[1] || pop);
        end
      end

      always @(posedge clk) begin
        if ((!skid_valid[0] && pop) || (drain && (skid_valid[1] || pop))) begin
          skid_first <= skid_valid[1] ? skid_second : head_data;
        end
        if (skid_valid[0] && !drain && pop) begin
          skid_second <= head_data;
        end
      end
    end
  endgenerate

  // REQUEST STAGE
  // Each port's candidate is registered with the tag compare of every slot. The table writes a claim's
  // tag one cycle after the decision, so a candidate compares against stale tags for the claims of this
  // and the last cycle. For those slots the register takes a compare with the claimer's treelet instead,
  // which comes from flops. A request held by a stall is corrected the same way every
  // cycle, and slot states are read only at the decision, so the decision sees an exact match. The
  // pinned check is also made here and repeated for a held request, and lookups stop for the cycle
  // after P is applied, so the check always sees the applied P.
  // STOP
  // The command sequence sits at the head, so its stop is registered here, the same cycle it would have had.
  reg lookup_stop;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_stop <= 1'b0;
    end else begin
      lookup_stop <= lookup_stop_next;
    end
  end

  reg  [1:0]  request_valid;
  reg  [23:0] request_index [0:1];
  reg  [7:0]  request_tag [0:1];
  reg  [2:0]  request_octant [0:1];
  reg  [31:0] equal [0:1];            // slot tag equals the request's treelet
  reg  [1:0]  request_pinned;         // treelet of a pinned slot

  wire [18:0] treelet [0:1];
  wire [18:0] head_treelet [0:1];
  wire [31:0] head_equal [0:1];
  wire        claim_valid;
  wire [31:0] claim_select;
  wire [18:0] claim_tag;
  wire        claim_managed;
  wire [31:0] written;                // slot whose tag the claim writes
  wire [31:0] writing;                // slot whose tag the last claim writes at this edge
  wire        claimer;                // port of the claim
  wire        same_treelet;

  wire claim0;
  wire claim1;
  wire [1:0] hit;
  wire [1:0] park;

  assign head_equal[0] = head_equal0;
  assign head_equal[1] = head_equal1;
  assign written = claim_select & {32{claim_valid}};
  assign writing = claimed_select;
  assign claimer = !claim0;
  assign same_treelet = treelet[0] == treelet[1];
  assign claim_written = written;

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_request
      localparam [0:0] PORT = p;

      wire        head_same0;
      wire        head_same1;
      wire        head_same;
      wire        head_same_claimed;
      wire        held_same;
      wire [31:0] kept;
      wire        head_pinned;
      wire        held_pinned;

      assign treelet[p] = request_index[p][23:5];
      assign head_treelet[p] = candidate[p][34:16];
      assign advance[p] = !request_valid[p] || hit[p] || park[p];

      // claimed slot
      assign head_same0 = head_treelet[p] == treelet[0];
      assign head_same1 = head_treelet[p] == treelet[1];
      assign head_same = claimer ? head_same1 : head_same0;
      assign head_same_claimed = head_treelet[p] == claimed_tag;
      assign held_same = (claimer == PORT) || same_treelet;

      assign kept = advance[p] ? ((head_equal[p] & ~writing) | (writing & {32{head_same_claimed}})) : equal[p];
      assign head_pinned = (head_treelet[p][18:5] == 14'd0) && !managed[head_treelet[p][4:0]];
      assign held_pinned = (treelet[p][18:5] == 14'd0) && !managed[treelet[p][4:0]];

      always @(posedge clk) begin
        if (!rst_n) begin
          request_valid[p] <= 1'b0;
        end else begin
          request_valid[p] <= candidate_valid[p] || !advance[p];
        end
      end

      always @(posedge clk) begin
        equal[p] <= (kept & ~written) | (written & {32{advance[p] ? head_same : held_same}});
        request_pinned[p] <= advance[p] ? head_pinned : held_pinned;
        if (advance[p]) begin
          request_index[p] <= candidate[p][34:11];
          request_tag[p] <= candidate[p][10:3];
          request_octant[p] <= candidate[p][2:0];
        end
      end
    end
  endgenerate

  // DECISION STAGE
  wire [31:0] match [0:1];
  wire [31:0] zero [0:1];
  wire [1:0]  limit;
  wire [1:0]  pinned_hit;
  wire [31:0] pinned_select [0:1];
  wire [31:0] slot [0:1];           // pinned slot or tag match, one-hot or empty
  wire [31:0] port_victim [0:1];
  wire [1:0]  port_victim_valid;
  wire [31:0] target [0:1];         // slot that takes the reference
  wire [1:0]  found;
  wire [1:0]  on_resident;
  wire [1:0]  on_filling;
  wire [1:0]  first_reference;
  wire [1:0]  over_limit;
  wire [1:0]  active;
  wire [1:0]  claim_want;
  wire [1:0]  claim_ready;          // the port's own resources allow a claim
  wire [1:0]  new_room;
  wire [1:0]  guard;                // the other port hits the first victim

  assign zero[0] = zero0;
  assign zero[1] = zero1;
  assign limit = {limit1, limit0};

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_port
      // pinned treelet or tag match
      assign match[p] = equal[p] & managed & (resident | filling);
      assign pinned_select[p] = 32'd1 << treelet[p][4:0];
      assign pinned_hit[p] = request_pinned[p];
      assign slot[p] = pinned_hit[p] ? pinned_select[p] : match[p];
      assign found[p] = pinned_hit[p] || (|match[p]);
      assign on_resident[p] = |(slot[p] & resident);
      assign on_filling[p] = |(slot[p] & filling);

      // A first reference on a managed slot waits while the port already holds M - 1.
      assign first_reference[p] = |(slot[p] & managed & zero[p]);
      assign over_limit[p] = limit[p] && first_reference[p];

      assign active[p] = request_valid[p] && !lookup_stop;
      assign hit[p] = active[p] && on_resident[p] && !over_limit[p] && new_room[p];

      // A victim claimed by one port must not be the slot the other port hits in this cycle.
      assign port_victim[p] = guard[p] ? alternate : victim;
      assign port_victim_valid[p] = guard[p] ? alternate_valid : victim_valid;
      assign target[p] = found[p] ? slot[p] : port_victim[p];

      // A managed claim always takes a first reference, so it waits at the limit.
      assign claim_want[p] = active[p] && !on_resident[p] && !on_filling[p];
      assign claim_ready[p] = park_room[p] && (pinned_hit[p] || (port_victim_valid[p] && !limit[p]));
    end
  endgenerate

  // Port 1 hits or stalls on its own, so port 0 sees that first. Port 1 then sees port 0's hit.
  assign guard[0] = hit[1] && |(match[1] & victim);
  assign guard[1] = hit[0] && |(match[0] & victim);

  // CLAIM
  // One claim a cycle. When both ports can claim different treelets, the turn decides: port 0 goes first
  // unless the turn is port 1's, and the port that waits gets the turn for the next such meeting, so
  // neither port can take the refill queue's room or the victim ahead of the other twice in a row. When
  // both miss the same treelet, port 0 claims and port 1 parks on its slot, whatever the turn.
  wire join1;
  wire room;
  wire [1:0] can_claim;               // the port's resources and the shared ones allow a claim
  wire contest;                       // both can claim, and their treelets differ
  reg  turn1;                         // port 1 goes first at the next contest

  assign room = claimed_valid ? refill_room_second : refill_room;
  assign can_claim[0] = claim_want[0] && claim_ready[0] && room;
  assign can_claim[1] = claim_want[1] && claim_ready[1] && room;
  assign contest = can_claim[0] && can_claim[1] && !same_treelet;
  assign claim0 = can_claim[0] && !(contest && turn1);
  assign claim1 = can_claim[1] && (!can_claim[0] || (contest && turn1));
  assign join1 = can_claim[1] && claim0 && same_treelet;

  // The turn passes at every contest, to the port that waited.
  always @(posedge clk) begin
    if (!rst_n) begin
      turn1 <= 1'b0;
    end else if (contest) begin
      turn1 <= !turn1;
    end
  end

  assign claim_valid = claim0 || claim1;
  assign claim_select = claim0 ? target[0] : target[1];
  assign claim_tag = claim0 ? treelet[0] : treelet[1];
  assign claim_managed = claim0 ? !pinned_hit[0] : !pinned_hit[1];

  // CLAIM REGISTER
  // The table and the refill queue take a claim one cycle after its decision, so the decision ends
  // at flops. In that cycle the table shows the claimed slot as filling, and its refill counts
  // against the refill queue's room.
  always @(posedge clk) begin
    if (!rst_n) begin
      claimed_valid <= 1'b0;
      claimed_select <= 32'd0;
    end else begin
      claimed_valid <= claim_valid;
      claimed_select <= written;
    end
  end

  always @(posedge clk) begin
    claimed_tag <= claim_tag;
    claimed_managed <= claim_managed;
  end

  assign claimed_slot = encode(claimed_select);

  // OUTCOMES
  assign park[0] = (active[0] && on_filling[0] && !over_limit[0] && park_room[0]) || claim0;
  assign park[1] = (active[1] && on_filling[1] && !over_limit[1] && park_room[1]) || claim1 || join1;

  assign park_write = park;
  assign increment0 = target[0] & {32{hit[0] || park[0]}};
  assign increment1 = target[1] & {32{hit[1] || park[1]}};
  assign hit_count = {1'b0, hit[0]} + {1'b0, hit[1]};
  assign miss_count = {1'b0, park[0]} + {1'b0, park[1]};

  // ENTRIES
  // The slot number is encoded from each source before the late choice between them, so that only
  // a 5-bit select follows the decision.
  wire [20:0] entry [0:1];
  wire [4:0]  victim_number;
  wire [4:0]  alternate_number;

  assign victim_number = encode(victim);
  assign alternate_number = encode(alternate);

  generate
    for (p = 0; p < 2; p = p + 1) begin : g_entry
      wire [4:0] found_number;
      wire [4:0] target_number;

      assign found_number = pinned_hit[p] ? treelet[p][4:0] : encode(match[p]);
      assign target_number = found[p] ? found_number : guard[p] ? alternate_number : victim_number;
      assign entry[p] = {request_index[p][1:0], request_tag[p], target_number, request_index[p][4:2], request_octant[p]};
      assign park_entry[21*p +: 21] = entry[p];
    end
  endgenerate

  // HIT BUFFER
  // Two entries a port, so that a hit waits only for a full buffer, a flop, and not for the
  // issue decision of the same cycle. The head is the issue candidate.
  generate
    for (p = 0; p < 2; p = p + 1) begin : g_buffer
      reg        second_valid;
      reg [20:0] second_entry;

      wire take;
      wire load_head;
      wire load_second;
      wire second_clk;

      assign take = new_take[p];
      assign new_room[p] = !second_valid;
      assign load_head = (hit[p] && (!new_valid[p] || (take && !second_valid))) || (take && second_valid);
      assign load_second = hit[p] && new_valid[p] && (second_valid == take);

      always @(posedge clk) begin
        if (!rst_n) begin
          new_valid[p] <= 1'b0;
          second_valid <= 1'b0;
        end else begin
          new_valid[p] <= hit[p] || second_valid || (new_valid[p] && !take);
          second_valid <= hit[p] && new_valid[p] && (second_valid || !take) || (second_valid && !take);
        end
      end

      always @(posedge clk) begin
        if (load_head) begin
          new_entry[21*p +: 21] <= (take && second_valid) ? second_entry : entry[p];
        end
      end

      clk_gate u_second_gate (
        .clk       (clk),
        .enable    (load_second),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
      );

      always @(posedge second_clk) begin
        second_entry <= entry[p];
      end
    end
  endgenerate

endmodule
