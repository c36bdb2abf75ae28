const
  LANES: 2;
  PIPES: 2;
  FLITS: 2;
  LATENCY: 2;
  RANKS: 8;

  -- seeded faults, 0 for the design:
  -- 1 token sent without draining, 2 starts not held while a command waits,
  -- 3 ready held low mid-packet, 4 every pipe responds, 5 credit ignored
  FAULT: 0;

type
  lane_t: 0..LANES-1;
  pipe_t: 0..PIPES-1;
  stage_t: 1..LATENCY;
  rank_t: 0..RANKS-1;
  count_t: 0..RANKS;
  drain_t: 0..FLITS;

  choice_t: enum { GAP, NEXT, DATA2, WRITE1, WRITE2, READ1, READ2 };
  kind_t: enum { EMPTY, FLIT, TOKEN };

  flit_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    config: boolean;
    write: boolean;
    rank: rank_t;
  end;

  input_t: record
    kind: kind_t;
    lane: lane_t;
    first: boolean;
    last: boolean;
    write: boolean;
    respond: boolean;
    rank: rank_t;
  end;

  result_t: record
    valid: boolean;
    lane: lane_t;
    rank: rank_t;
    config: boolean;
    write: boolean;
    version: boolean;
  end;

  command_t: record
    waiting: boolean;
    write: boolean;
    rank: rank_t;
    drain: drain_t;
  end;

var
  -- lanes
  sent: array [lane_t] of count_t;
  open: array [lane_t] of boolean;
  head: array [lane_t] of flit_t;

  -- dispatcher and configuration decoder
  busy: array [lane_t] of boolean;
  route: array [lane_t] of pipe_t;
  free: array [pipe_t] of boolean;
  config_open: boolean;
  config_write: boolean;
  command: command_t;

  -- pipes
  input: array [pipe_t] of input_t;
  packet: array [pipe_t] of boolean;
  packet_lane: array [pipe_t] of lane_t;
  version: array [pipe_t] of boolean;
  stage: array [pipe_t] of array [stage_t] of result_t;

  -- collector
  seen_version: boolean;

function broadcasting(): boolean;
begin
  if !command.waiting then
    return false;
  endif;
  if FAULT = 1 then
    return true;
  endif;
  for l: lane_t do
    if busy[l] then
      return false;
    endif;
    if FAULT = 2 & head[l].valid & head[l].first & !head[l].config & !busy[l] then
      return false;
    endif;
  endfor;
  return true;
end;

function starting(l: lane_t): boolean;
begin
  if !head[l].valid | busy[l] | !head[l].first | head[l].config then
    return false;
  endif;
  if command.waiting & FAULT != 2 then
    return false;
  endif;
  return !broadcasting();
end;

function taken(l: lane_t): boolean;
begin
  if !head[l].valid | broadcasting() then
    return false;
  endif;
  if busy[l] | (l = 0 & config_open) then
    return true;
  endif;
  if head[l].first & head[l].config then
    return !command.waiting;
  endif;
  return starting(l);
end;

function holding(l: lane_t): boolean;
begin
  if FAULT = 3 then
    return command.waiting;
  endif;
  return command.waiting & !open[l];
end;

function free_pipes(): count_t;
var
  count: count_t;
begin
  count := 0;
  for p: pipe_t do
    if free[p] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- a starting lane takes a free pipe; with none free the clock still runs and
-- the clock rule reports the stall
function pick_allowed(l: lane_t; p: pipe_t): boolean;
begin
  if !starting(l) then
    return p = 0;
  endif;
  return free[p] | FAULT = 5 | free_pipes() = 0;
end;

function picks_allowed(p0: pipe_t; p1: pipe_t): boolean;
begin
  if !pick_allowed(0, p0) | !pick_allowed(1, p1) then
    return false;
  endif;
  if starting(0) & starting(1) & free_pipes() >= 2 then
    return p0 != p1;
  endif;
  return true;
end;

function lane_allowed(l: lane_t; c: choice_t): boolean;
begin
  if c = GAP then
    return true;
  endif;
  if (head[l].valid & !taken(l)) | holding(l) then
    return false;
  endif;
  switch c
    case NEXT:
      return true;
    case DATA2:
      return !open[l];
    else
      return l = 0 & !open[l];
  endswitch;
end;

function responder_allowed(r: pipe_t): boolean;
begin
  if broadcasting() & !command.write then
    return true;
  endif;
  return r = 0;
end;

procedure retire(l: lane_t);
begin
  sent[l] := sent[l] - 1;
  if head[l].valid then
    assert head[l].rank > 0 "repeated result";
    head[l].rank := head[l].rank - 1;
  endif;
  if l = 0 & command.waiting then
    assert command.rank > 0 "repeated result";
    command.rank := command.rank - 1;
  endif;
  for p: pipe_t do
    if input[p].kind != EMPTY & input[p].lane = l then
      assert input[p].rank > 0 "repeated result";
      input[p].rank := input[p].rank - 1;
    endif;
    for s: stage_t do
      if stage[p][s].valid & stage[p][s].lane = l then
        assert stage[p][s].rank > 0 "repeated result";
        stage[p][s].rank := stage[p][s].rank - 1;
      endif;
    endfor;
  endfor;
end;

procedure deliver(result: result_t);
begin
  assert result.rank = 0 "result out of lane order or lost";
  if result.config then
    assert result.lane = 0 "configuration result on a data lane";
    if result.write then
      assert result.version != seen_version "write result without a table change";
      seen_version := result.version;
    else
      assert result.version = seen_version "read result sees a stray table change";
    endif;
  elsif result.lane = 0 then
    assert result.version = seen_version "lane 0 packet sees a write out of lane order";
  endif;
  retire(result.lane);
end;

procedure send(p: pipe_t; l: lane_t);
begin
  assert input[p].kind = EMPTY "two flits into one pipe in a cycle";
  input[p].kind := FLIT;
  input[p].lane := l;
  input[p].first := head[l].first;
  input[p].last := head[l].last;
  input[p].rank := head[l].rank;
end;

procedure decode(l: lane_t);
begin
  if head[l].first then
    config_write := head[l].write;
  endif;
  if head[l].last then
    command.waiting := true;
    command.write := config_write;
    command.rank := head[l].rank;
    command.drain := 0;
    config_open := false;
    undefine config_write;
  else
    config_open := true;
  endif;
end;

procedure load(l: lane_t; c: choice_t);
begin
  head[l].valid := true;
  if c = NEXT & open[l] then
    head[l].first := false;
    head[l].last := true;
    head[l].rank := sent[l] - 1;
    open[l] := false;
  else
    assert sent[l] < RANKS "rank bound of the model too small";
    head[l].first := true;
    head[l].last := c = NEXT | c = WRITE1 | c = READ1;
    head[l].config := c != NEXT & c != DATA2;
    if head[l].config then
      head[l].write := c = WRITE1 | c = WRITE2;
    endif;
    head[l].rank := sent[l];
    sent[l] := sent[l] + 1;
    open[l] := !head[l].last;
  endif;
end;

function opened(p: pipe_t): boolean;
begin
  if input[p].kind = FLIT then
    if input[p].first then
      return !input[p].last;
    endif;
    return packet[p] & !input[p].last;
  endif;
  return packet[p];
end;

startstate
begin
  for l: lane_t do
    sent[l] := 0;
    open[l] := false;
    undefine head[l];
    head[l].valid := false;
    busy[l] := false;
    undefine route[l];
  endfor;

  for p: pipe_t do
    free[p] := true;
    undefine input[p];
    input[p].kind := EMPTY;
    packet[p] := false;
    undefine packet_lane[p];
    version[p] := false;
    for s: stage_t do
      undefine stage[p][s];
      stage[p][s].valid := false;
    endfor;
  endfor;

  config_open := false;
  undefine config_write;
  undefine command;
  command.waiting := false;
  seen_version := false;
end;

-- one rule is one clock cycle: the choices are the senders' flits and the
-- dispatcher's pipe for each starting lane, and the responder of a read
ruleset c0: choice_t; c1: choice_t; p0: pipe_t; p1: pipe_t; r: pipe_t do
  rule "clock"
    lane_allowed(0, c0) & lane_allowed(1, c1)
    & picks_allowed(p0, p1) & responder_allowed(r)
  ==>
  var
    go: boolean;
    take: array [lane_t] of boolean;
    pick: array [lane_t] of pipe_t;
    choice: array [lane_t] of choice_t;
    outgoing: array [pipe_t] of result_t;
    hit: boolean;
    result: result_t;
  begin
    go := broadcasting();
    for l: lane_t do
      take[l] := taken(l);
    endfor;
    pick[0] := p0;
    pick[1] := p1;
    choice[0] := c0;
    choice[1] := c1;

    -- credits
    for l: lane_t do
      if starting(l) then
        assert free[pick[l]] | FAULT = 5 "no free pipe for a starting lane";
        assert forall m: lane_t do m = l | !starting(m) | pick[m] != pick[l] endforall
          "two lanes start into one pipe";
      endif;
    endfor;

    -- throughput and drain bound
    if !command.waiting then
      for l: lane_t do
        assert !head[l].valid | take[l] "lane stalled with no command waiting";
      endfor;
    elsif !go & forall l: lane_t do !busy[l] | head[l].valid endforall then
      assert command.drain < FLITS - 1 "command waits beyond the packets in progress";
      command.drain := command.drain + 1;
    endif;

    -- pipe stages
    for p: pipe_t do
      outgoing[p] := stage[p][LATENCY];
      for s := LATENCY to 2 by -1 do
        stage[p][s] := stage[p][s - 1];
      endfor;
      undefine stage[p][1];
      stage[p][1].valid := false;
    endfor;

    -- pipe inputs
    for p: pipe_t do
      alias entry: input[p] do
        if entry.kind = FLIT then
          if entry.first then
            assert !packet[p] "first flit into a pipe with a packet in progress";
          else
            assert packet[p] "flit into a pipe with no packet in progress";
            assert packet_lane[p] = entry.lane "flits of two lanes in one pipe";
          endif;
          if entry.last then
            packet[p] := false;
            undefine packet_lane[p];
            stage[p][1].valid := true;
            stage[p][1].lane := entry.lane;
            stage[p][1].rank := entry.rank;
            stage[p][1].config := false;
            stage[p][1].version := version[p];
          else
            packet[p] := true;
            packet_lane[p] := entry.lane;
          endif;
        elsif entry.kind = TOKEN then
          assert !packet[p] "token between two flits of a packet";
          if entry.write then
            version[p] := !version[p];
          endif;
          if entry.respond then
            stage[p][1].valid := true;
            stage[p][1].lane := entry.lane;
            stage[p][1].rank := entry.rank;
            stage[p][1].config := true;
            stage[p][1].write := entry.write;
            stage[p][1].version := version[p];
          endif;
        endif;
      endalias;
      undefine input[p];
      input[p].kind := EMPTY;
    endfor;

    -- dispatcher
    if go then
      for p: pipe_t do
        input[p].kind := TOKEN;
        input[p].lane := 0;
        input[p].write := command.write;
        input[p].rank := command.rank;
        if command.write then
          input[p].respond := FAULT = 4 | p = 0;
        else
          input[p].respond := FAULT = 4 | p = r;
        endif;
      endfor;
      undefine command;
      command.waiting := false;
    else
      for l: lane_t do
        if take[l] then
          if busy[l] then
            assert !head[l].first "first flit inside a packet";
            send(route[l], l);
            if head[l].last then
              busy[l] := false;
              free[route[l]] := true;
              undefine route[l];
            endif;
          elsif (l = 0 & config_open) | head[l].config then
            decode(l);
          else
            send(pick[l], l);
            if !head[l].last then
              busy[l] := true;
              route[l] := pick[l];
              free[pick[l]] := false;
            endif;
          endif;
          undefine head[l];
          head[l].valid := false;
        endif;
      endfor;
    endif;

    -- senders
    for l: lane_t do
      if choice[l] != GAP then
        load(l, choice[l]);
      endif;
    endfor;

    -- collector
    for l: lane_t do
      hit := false;
      for p: pipe_t do
        if outgoing[p].valid then
          if outgoing[p].lane = l then
            assert !hit "two results for one lane in a cycle";
            hit := true;
            result := outgoing[p];
          endif;
        endif;
      endfor;
      if hit then
        deliver(result);
      endif;
    endfor;
  endrule;
endruleset;

invariant "busy lanes hold distinct pipes"
  forall l: lane_t do
    busy[l] -> (!free[route[l]]
      & forall m: lane_t do (m != l & busy[m]) -> route[m] != route[l] endforall)
  endforall;

invariant "a held pipe belongs to a busy lane"
  forall p: pipe_t do
    !free[p] -> exists l: lane_t do busy[l] & route[l] = p endexists
  endforall;

invariant "credits match the packets open at the pipes"
  forall p: pipe_t do
    free[p] = !opened(p)
  endforall;

invariant "table copies equal"
  forall p: pipe_t do
    version[p] = version[0]
  endforall;

invariant "a configuration result has its cycle to itself"
  forall p: pipe_t do forall s: stage_t do
    (stage[p][s].valid & stage[p][s].config)
    -> forall q: pipe_t do q = p | !stage[q][s].valid endforall
  endforall endforall;

liveness "every packet gets its result"
  forall l: lane_t do
    sent[l] = 0
  endforall;

-- reachability of the cases that the checks are about
cover "command waits behind a packet in progress"
  command.waiting & exists l: lane_t do busy[l] & head[l].valid endexists;

cover "command waits behind a gap inside a packet"
  command.waiting & exists l: lane_t do busy[l] & !head[l].valid endexists;

cover "both pipes hold a packet"
  forall p: pipe_t do !free[p] endforall;

cover "a data packet starts while a configuration packet is open"
  config_open & busy[1];

cover "read answered by pipe 1"
  exists s: stage_t do
    stage[1][s].valid & stage[1][s].config & !stage[1][s].write
  endexists;

cover "lane 0 data result behind a write result"
  exists p: pipe_t do exists q: pipe_t do
    stage[p][1].valid & stage[p][1].lane = 0 & !stage[p][1].config
    & stage[q][2].valid & stage[q][2].config & stage[q][2].write
  endexists endexists;

cover "lane 1 result one cycle ahead of a configuration result"
  exists p: pipe_t do exists q: pipe_t do
    stage[p][1].valid & stage[p][1].config
    & stage[q][2].valid & stage[q][2].lane = 1
  endexists endexists;
