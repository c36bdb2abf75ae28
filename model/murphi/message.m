const
  LANES: 2;
  PIPES: 2;
  LANE_DEPTH: 2;
  DISPATCH_DEPTH: 2;
  RESULT_DEPTH: 2;
  RANKS: 9;

  -- seeded faults, 0 for the design:
  -- 1 token sent without draining, 2 starts not held while a command waits,
  -- 3 ready held low mid-packet, 4 every pipe responds, 5 credit ignored
  FAULT: 0;

type
  lane_t: 0..LANES-1;
  pipe_t: 0..PIPES-1;
  rank_t: 0..RANKS-1;
  count_t: 0..RANKS;

  choice_t: enum { NEXT, DATA2, WRITE1, WRITE2, READ1, READ2 };
  kind_t: enum { FLIT, TOKEN };

  flit_t: record
    first: boolean;
    last: boolean;
    config: boolean;
    write: boolean;
    rank: rank_t;
  end;

  lane_queue_t: record
    count: 0..LANE_DEPTH;
    entry: array [0..LANE_DEPTH-1] of flit_t;
  end;

  message_t: record
    kind: kind_t;
    pipe: pipe_t;
    lane: lane_t;
    first: boolean;
    last: boolean;
    write: boolean;
    respond: array [pipe_t] of boolean;
    rank: rank_t;
  end;

  dispatch_queue_t: record
    count: 0..DISPATCH_DEPTH;
    entry: array [0..DISPATCH_DEPTH-1] of message_t;
  end;

  result_t: record
    lane: lane_t;
    rank: rank_t;
    config: boolean;
    write: boolean;
    version: boolean;
  end;

  result_queue_t: record
    count: 0..RESULT_DEPTH;
    entry: array [0..RESULT_DEPTH-1] of result_t;
  end;

  command_t: record
    waiting: boolean;
    write: boolean;
    rank: rank_t;
  end;

var
  -- lanes
  sent: array [lane_t] of count_t;
  open: array [lane_t] of boolean;
  lane_queue: array [lane_t] of lane_queue_t;

  -- dispatcher and configuration decoder
  busy: array [lane_t] of boolean;
  route: array [lane_t] of pipe_t;
  free: array [pipe_t] of boolean;
  config_open: boolean;
  config_write: boolean;
  command: command_t;
  dispatch: dispatch_queue_t;

  -- pipes
  packet: array [pipe_t] of boolean;
  packet_lane: array [pipe_t] of lane_t;
  version: array [pipe_t] of boolean;
  results: result_queue_t;

  -- collector
  seen_version: boolean;

function holding(l: lane_t): boolean;
begin
  if FAULT = 3 then
    return command.waiting;
  endif;
  return command.waiting & !open[l];
end;

function drained(): boolean;
begin
  return FAULT = 1 | forall l: lane_t do !busy[l] endforall;
end;

function takes(l: lane_t; p: pipe_t): boolean;
begin
  if lane_queue[l].count = 0 then
    return false;
  endif;
  alias flit: lane_queue[l].entry[0] do
    if busy[l] then
      return p = 0 & dispatch.count < DISPATCH_DEPTH;
    endif;
    if (l = 0 & config_open) | !flit.first then
      return p = 0;
    endif;
    if flit.config then
      return p = 0 & !command.waiting;
    endif;
    if command.waiting & FAULT != 2 then
      return false;
    endif;
    return dispatch.count < DISPATCH_DEPTH & (free[p] | FAULT = 5);
  endalias;
end;

function answers(): 0..PIPES;
var
  count: 0..PIPES;
begin
  count := 0;
  alias message: dispatch.entry[0] do
    if message.kind = FLIT then
      if message.last then
        count := 1;
      endif;
    else
      for p: pipe_t do
        if message.respond[p] then
          count := count + 1;
        endif;
      endfor;
    endif;
  endalias;
  return count;
end;

procedure retire(l: lane_t);
begin
  sent[l] := sent[l] - 1;
  for i: 0..LANE_DEPTH-1 do
    if i < lane_queue[l].count then
      assert lane_queue[l].entry[i].rank > 0 "repeated result";
      lane_queue[l].entry[i].rank := lane_queue[l].entry[i].rank - 1;
    endif;
  endfor;
  if l = 0 & command.waiting then
    assert command.rank > 0 "repeated result";
    command.rank := command.rank - 1;
  endif;
  for i: 0..DISPATCH_DEPTH-1 do
    if i < dispatch.count then
      if dispatch.entry[i].lane = l then
        assert dispatch.entry[i].rank > 0 "repeated result";
        dispatch.entry[i].rank := dispatch.entry[i].rank - 1;
      endif;
    endif;
  endfor;
  for i: 0..RESULT_DEPTH-1 do
    if i < results.count then
      if results.entry[i].lane = l then
        assert results.entry[i].rank > 0 "repeated result";
        results.entry[i].rank := results.entry[i].rank - 1;
      endif;
    endif;
  endfor;
end;

procedure answer(lane: lane_t; rank: rank_t; config: boolean; write: boolean; p: pipe_t);
begin
  alias entry: results.entry[results.count] do
    entry.lane := lane;
    entry.rank := rank;
    entry.config := config;
    if config then
      entry.write := write;
    endif;
    entry.version := version[p];
  endalias;
  results.count := results.count + 1;
end;

procedure send(p: pipe_t; l: lane_t);
begin
  alias message: dispatch.entry[dispatch.count]; flit: lane_queue[l].entry[0] do
    message.kind := FLIT;
    message.pipe := p;
    message.lane := l;
    message.first := flit.first;
    message.last := flit.last;
    message.rank := flit.rank;
  endalias;
  dispatch.count := dispatch.count + 1;
end;

procedure decode(l: lane_t);
begin
  alias flit: lane_queue[l].entry[0] do
    if flit.first then
      config_write := flit.write;
    endif;
    if flit.last then
      command.waiting := true;
      command.write := config_write;
      command.rank := flit.rank;
      config_open := false;
      undefine config_write;
    else
      config_open := true;
    endif;
  endalias;
end;

function opened(p: pipe_t): boolean;
var
  open_packet: boolean;
begin
  open_packet := packet[p];
  for i: 0..DISPATCH_DEPTH-1 do
    if i < dispatch.count then
      alias message: dispatch.entry[i] do
        if message.kind = FLIT then
          if message.pipe = p then
            if message.first then
              open_packet := !message.last;
            elsif message.last then
              open_packet := false;
            endif;
          endif;
        endif;
      endalias;
    endif;
  endfor;
  return open_packet;
end;

startstate
begin
  for l: lane_t do
    sent[l] := 0;
    open[l] := false;
    undefine lane_queue[l];
    lane_queue[l].count := 0;
    busy[l] := false;
    undefine route[l];
  endfor;

  for p: pipe_t do
    free[p] := true;
    packet[p] := false;
    undefine packet_lane[p];
    version[p] := false;
  endfor;

  config_open := false;
  undefine config_write;
  undefine command;
  command.waiting := false;
  undefine dispatch;
  dispatch.count := 0;
  undefine results;
  results.count := 0;
  seen_version := false;
end;

-- lanes
ruleset l: lane_t; c: choice_t do
  rule "lane sends a flit"
    lane_queue[l].count < LANE_DEPTH & !holding(l)
    & (c = NEXT | (c = DATA2 & !open[l]) | (l = 0 & !open[l]))
  ==>
  begin
    alias flit: lane_queue[l].entry[lane_queue[l].count] do
      if c = NEXT & open[l] then
        flit.first := false;
        flit.last := true;
        flit.rank := sent[l] - 1;
        open[l] := false;
      else
        assert sent[l] < RANKS "rank bound of the model too small";
        flit.first := true;
        flit.last := c = NEXT | c = WRITE1 | c = READ1;
        flit.config := c != NEXT & c != DATA2;
        if flit.config then
          flit.write := c = WRITE1 | c = WRITE2;
        endif;
        flit.rank := sent[l];
        sent[l] := sent[l] + 1;
        open[l] := !flit.last;
      endif;
    endalias;
    lane_queue[l].count := lane_queue[l].count + 1;
  endrule;
endruleset;

-- dispatcher
ruleset l: lane_t; p: pipe_t do
  rule "dispatcher takes a flit"
    takes(l, p)
  ==>
  begin
    alias flit: lane_queue[l].entry[0] do
      if busy[l] then
        assert !flit.first "first flit inside a packet";
        send(route[l], l);
        if flit.last then
          busy[l] := false;
          free[route[l]] := true;
          undefine route[l];
        endif;
      elsif l = 0 & config_open then
        assert !flit.first "first flit inside a configuration packet";
        decode(l);
      else
        assert flit.first "flit outside a packet";
        if flit.config then
          decode(l);
        else
          send(p, l);
          if !flit.last then
            busy[l] := true;
            route[l] := p;
            free[p] := false;
          endif;
        endif;
      endif;
    endalias;

    for i: 1..LANE_DEPTH-1 do
      if i < lane_queue[l].count then
        lane_queue[l].entry[i - 1] := lane_queue[l].entry[i];
      endif;
    endfor;
    lane_queue[l].count := lane_queue[l].count - 1;
    undefine lane_queue[l].entry[lane_queue[l].count];
  endrule;
endruleset;

ruleset r: pipe_t do
  rule "dispatcher sends the command to every pipe"
    command.waiting & drained() & dispatch.count < DISPATCH_DEPTH
    & (command.write -> r = 0)
  ==>
  begin
    alias message: dispatch.entry[dispatch.count] do
      message.kind := TOKEN;
      message.lane := 0;
      message.write := command.write;
      message.rank := command.rank;
      for p: pipe_t do
        message.respond[p] := FAULT = 4 | p = r;
      endfor;
    endalias;
    dispatch.count := dispatch.count + 1;
    undefine command;
    command.waiting := false;
  endrule;
endruleset;

-- pipes
rule "pipes take a message"
  dispatch.count > 0 & results.count + answers() <= RESULT_DEPTH
==>
begin
  alias message: dispatch.entry[0] do
    if message.kind = FLIT then
      alias p: message.pipe do
        if message.first then
          assert !packet[p] "first flit into a pipe with a packet in progress";
        else
          assert packet[p] "flit into a pipe with no packet in progress";
          assert packet_lane[p] = message.lane "flits of two lanes in one pipe";
        endif;
        if message.last then
          packet[p] := false;
          undefine packet_lane[p];
          answer(message.lane, message.rank, false, false, p);
        else
          packet[p] := true;
          packet_lane[p] := message.lane;
        endif;
      endalias;
    else
      for p: pipe_t do
        assert !packet[p] "token between two flits of a packet";
        if message.write then
          version[p] := !version[p];
        endif;
        if message.respond[p] then
          answer(message.lane, message.rank, true, message.write, p);
        endif;
      endfor;
    endif;
  endalias;

  for i: 1..DISPATCH_DEPTH-1 do
    if i < dispatch.count then
      dispatch.entry[i - 1] := dispatch.entry[i];
    endif;
  endfor;
  dispatch.count := dispatch.count - 1;
  undefine dispatch.entry[dispatch.count];
endrule;

-- collector
rule "collector takes a result"
  results.count > 0
==>
var
  result: result_t;
begin
  result := results.entry[0];
  for i: 1..RESULT_DEPTH-1 do
    if i < results.count then
      results.entry[i - 1] := results.entry[i];
    endif;
  endfor;
  results.count := results.count - 1;
  undefine results.entry[results.count];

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
endrule;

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

invariant "a starting lane finds a free pipe"
  forall l: lane_t do
    (lane_queue[l].count > 0 & !busy[l] & !command.waiting & !(l = 0 & config_open))
    -> (!lane_queue[l].entry[0].first | lane_queue[l].entry[0].config
      | exists p: pipe_t do free[p] endexists)
  endforall;

invariant "table copies equal"
  forall p: pipe_t do
    version[p] = version[0]
  endforall;

liveness "every packet gets its result"
  forall l: lane_t do
    sent[l] = 0
  endforall;

-- reachability of the cases that the checks are about
cover "command waits behind a packet in progress"
  command.waiting & exists l: lane_t do busy[l] & lane_queue[l].count > 0 endexists;

cover "command waits behind a gap inside a packet"
  command.waiting & exists l: lane_t do busy[l] & lane_queue[l].count = 0 endexists;

cover "both pipes hold a packet"
  forall p: pipe_t do !free[p] endforall;

cover "a data packet starts while a configuration packet is open"
  config_open & busy[1];

cover "read answered by pipe 1"
  exists i: 0..DISPATCH_DEPTH-1 do
    i < dispatch.count & dispatch.entry[i].kind = TOKEN
    & !dispatch.entry[i].write & dispatch.entry[i].respond[1]
  endexists;

cover "lane 0 data result behind a write result"
  results.count = 2 & results.entry[0].config & results.entry[0].write
  & results.entry[1].lane = 0 & !results.entry[1].config;

cover "token queued behind the last flit of a packet"
  dispatch.count = 2 & dispatch.entry[0].kind = FLIT & !dispatch.entry[0].first
  & dispatch.entry[1].kind = TOKEN;
