-- Releases to one owner against the release bound, at the design's sizes.

-- The lane queues and the transfer pointer follow the rules. The coalescer is reduced to its
-- occupancy: any number of entries may leave at an edge, at least one from the high mark up, and
-- each queue head may bring a new key, the key of an entry that stays or that of an entry that
-- leaves (a take-over). This covers every drain, fold and key pattern, so a release pattern that
-- loses nothing here loses nothing in the design.

const
  LANES: 8;
  QUEUE_DEPTH: 4;
  PLACES: 8;
  HIGH_MARK: 6;
  BURST: 3;               -- at most w + BURST releases in any w consecutive edges

type
  lane_t: 0..LANES-1;
  count_t: 0..QUEUE_DEPTH;
  occupancy_t: 0..PLACES;
  token_t: 0..BURST+1;
  key_t: 0..2;            -- new, of a staying entry, of a leaving entry

var
  queue: array [lane_t] of count_t;
  transfer_pointer: lane_t;
  occupancy: occupancy_t;
  tokens: token_t;        -- releases that may still enter at this edge
  releases_due: boolean;  -- the queue heads have moved and the releases of the edge follow
  next_lane: 0..LANES;
  full_at_start: array [lane_t] of boolean;

startstate "reset"
  for l: lane_t do
    queue[l] := 0;
    full_at_start[l] := false;
  end;
  transfer_pointer := 0;
  occupancy := 0;
  tokens := BURST;
  releases_due := false;
  next_lane := 0;
end;

-- QUEUE HEADS AND LEAVING ENTRIES
-- A head with a new key needs a free place, and the places of leaving entries are not free at
-- their edge. The second head is tried only if the first moved.
ruleset leave: occupancy_t; first_key: key_t; second_key: key_t do
  rule "heads"
    !releases_due
    & leave <= occupancy
    & (occupancy >= HIGH_MARK -> leave >= 1)
    & (first_key = 1 -> occupancy > leave)
    & (first_key = 2 -> leave >= 1)
    & (second_key = 2 -> leave >= (first_key = 2 ? 2 : 1))
  ==>
  var
    first: -1..LANES-1;
    second: -1..LANES-1;
    opened: 0..2;
    taken_over: 0..2;
    l: lane_t;
    moved: boolean;
  begin
    first := -1;
    second := -1;
    for k := 0 to LANES-1 do
      l := (transfer_pointer + k) % LANES;
      full_at_start[l] := queue[l] = QUEUE_DEPTH;
      if queue[l] > 0 then
        if first = -1 then
          first := l;
        elsif second = -1 then
          second := l;
        end;
      end;
    end;

    opened := 0;
    taken_over := 0;
    moved := false;
    if first != -1 then
      switch first_key
        case 0:
          if occupancy < PLACES then
            opened := 1;
            moved := true;
          end;
        case 1: moved := true;
        case 2:
          taken_over := 1;
          moved := true;
      end;
      if moved then
        queue[first] := queue[first] - 1;
        transfer_pointer := (first + 1) % LANES;
      end;
    end;
    if moved & second != -1 then
      moved := false;
      switch second_key
        case 0:
          if occupancy + opened < PLACES then
            opened := opened + 1;
            moved := true;
          end;
        case 1: moved := true;      -- a staying entry, or the one that the first head opened
        case 2:
          taken_over := taken_over + 1;
          moved := true;
      end;
      if moved then
        queue[second] := queue[second] - 1;
        transfer_pointer := (second + 1) % LANES;
      end;
    end;

    occupancy := occupancy - leave + opened + taken_over;
    if tokens < BURST + 1 then tokens := tokens + 1; end;
    releases_due := true;
    next_lane := 0;
  end;
end;

-- RELEASES OF THE EDGE
-- one lane after another; a lane's fullness is taken at the start of the cycle
ruleset push: boolean do
  rule "release"
    releases_due
    & (push -> tokens > 0)
  ==>
  begin
    if push then
      assert !full_at_start[next_lane] "release lost on a full lane queue";
      queue[next_lane] := queue[next_lane] + 1;
      tokens := tokens - 1;
    end;
    if next_lane = LANES - 1 then
      releases_due := false;
      next_lane := 0;
      for l: lane_t do
        full_at_start[l] := false;
      end;
    else
      next_lane := next_lane + 1;
    end;
  end;
end;

cover "a lane queue holds three releases" exists l: lane_t do queue[l] = 3 end;
cover "coalescer full" occupancy = PLACES;
