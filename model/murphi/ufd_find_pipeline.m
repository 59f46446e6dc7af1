-- ---------------------------------------------------------------------------
-- ufd_find_pipeline.m : root-find and merge pipeline of one tile
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------
const
  VERTS        : 5;
  LOCAL        : 3;
  TILE_EDGES   : 3;
  REMOTE_EDGES : 2;
  MAX_SIZE     : 31;
  HEAVY        : 4;
  MAX_ROUNDS   : 3;

-- Fault variants, all false in the checked model. The run script sets one
-- at a time and expects the checker to report the failure it causes.
  COMPRESS_ROOT     : false;
  NO_ROOT_CHECK     : false;
  ARBITER_BOTH      : false;
  LINK_IN_FIND      : false;
  LOSER_BY_ID       : false;
  WRITEBACK_ROOT0   : false;
  ADD_TO_WINNER     : false;
  NO_REFUSAL_ANSWER : false;

-- A stray message at the start: 1 to 4 in the response input (PTR, LACK,
-- ADD, RD), 5 to 6 in the request input (LINK, PTR), 7 to 9 in the response
-- output towards the remote tile (PTR, LACK, RD). 0 in the checked model.
  STRAY             : 0;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------
type
  Vertex     : 0..VERTS-1;
  Id         : 0..VERTS;
  EdgeIndex  : 0..TILE_EDGES-1;
  TileEdge   : 0..TILE_EDGES-1;
  RemoteEdge : 0..REMOTE_EDGES-1;
  Size       : 0..MAX_SIZE;
  Losses     : 0..2;
  WeightSet  : 0..3;

  Scenario   : enum { S_LOSER, S_ADDS, S_RACE };
  Phase      : enum { P_FIND, P_UNION, P_ADD, P_DONE };
  EdgeState  : enum { E_FULL, E_NEW, E_PENDING, E_REFUSED };
  Engine     : enum { ENG_IDLE, ENG_WALK, ENG_WAIT_PTR, ENG_LINK, ENG_WAIT_LACK,
                      ENG_ADD };
  Job        : enum { J_FIND, J_UNION, J_ADD };
  Kind       : enum { M_RD, M_LINK, M_PTR, M_LACK, M_ADD };
  Source     : enum { SRC_ENGINE, SRC_CROSSBAR };
  EnvAction  : enum { ENV_IDLE, ENV_SERVE, ENV_ABSORB, ENV_STEP };
  Event      : enum { EV_READ_LINKED_ROOT, EV_SERVE_LINKED, EV_SERVE_WHILE_WALK,
                      EV_TWO_LINKS_ONE_ROOT, EV_TWO_ADDS, EV_WRITEBACK_AND_LINK,
                      EV_STALE_WINNER };

  Msg : record
    kind    : Kind;
    v       : Vertex;
    w       : Vertex;
    flag    : boolean;
    size    : Size;
    parity  : boolean;
    neutral : boolean;
    low     : Id;
  end;

  Slot : record
    full : boolean;
    m    : Msg;
  end;

  VertexState : record
    parent  : Vertex;
    size    : Size;
    parity  : boolean;
    neutral : boolean;
    low     : Id;
    lost    : boolean;
    losses  : Losses;
  end;

  EngineState : record
    engine  : Engine;
    job     : Job;
    edge    : EdgeIndex;
    vert    : Vertex;
    second  : boolean;
    cur     : Vertex;
    visited : array [Vertex] of boolean;
    root0   : Vertex;
    size0   : Size;
    loser   : Vertex;
    winner  : Vertex;
    target  : Vertex;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------
var
  scenario    : Scenario;
  heavier     : WeightSet;
  phase       : Phase;
  round       : 0..MAX_ROUNDS;
  vertices    : array [Vertex] of VertexState;
  tile_edge   : array [TileEdge] of EdgeState;
  remote_edge : array [RemoteEdge] of EdgeState;

-- tile registers
  walker      : EngineState;
  last_grant  : Source;
  req_out     : Slot;
  rsp_out     : Slot;
  req_in      : Slot;
  rsp_in      : Slot;

-- remote tile
  remote      : EngineState;

-- per-cycle view, undefined between cycles
  snapshot    : array [Vertex] of VertexState;
  written     : array [Vertex] of boolean;
  event       : array [Event] of boolean;

-- ---------------------------------------------------------------------------
-- Scenario geometry
-- ---------------------------------------------------------------------------
function Local(v : Vertex) : boolean;
begin
  return v < LOCAL;
end;

-- S_LOSER  0 -> 1 -> 2, weights 1, 1, 1, 4, 4
--          tile edges (0, 3), (1, 4), remote edges (3, 0), (4, 3)
-- S_ADDS   all roots, weights 1, 1, 4, 1, 2
--          tile edges (0, 1), (1, 3), (2, 4), remote edges (3, 2), (4, 2)
-- S_RACE   0 -> 3 -> 1 across the seam, weights 1, 1, 4, 1, 5
--          tile edges (2, 4), (0, 2), remote edges (3, 4), (4, 2)
-- Each start state is also run with either remote vertex made HEAVY
-- heavier, which turns some losers into winners.
function BaseWeight(v : Vertex) : Size;
begin
  switch scenario
  case S_LOSER:
    if v < LOCAL then return 1; endif;
    return 4;
  case S_ADDS:
    switch v
    case 2: return 4;
    case 4: return 2;
    else    return 1;
    endswitch;
  else
    switch v
    case 2: return 4;
    case 4: return 5;
    else    return 1;
    endswitch;
  endswitch;
end;

function Weight(v : Vertex) : Size;
begin
  if !Local(v) & ((heavier >> (v - LOCAL)) & 1) = 1 then
    return BaseWeight(v) + HEAVY;
  endif;
  return BaseWeight(v);
end;

function Defect(v : Vertex) : boolean;
begin
  switch scenario
  case S_LOSER: return v = 0 | v = 3;
  case S_ADDS:  return v != 1;
  else          return v = 0 | v = 2;
  endswitch;
end;

function TileEdgeUsed(e : TileEdge) : boolean;
begin
  return scenario = S_ADDS | e < 2;
end;

function TileEdgeFrom(e : TileEdge) : Vertex;
begin
  switch scenario
  case S_LOSER: return e;
  case S_ADDS:  return e;
  else
    if e = 0 then return 2; endif;
    return 0;
  endswitch;
end;

function TileEdgeTo(e : TileEdge) : Vertex;
begin
  switch scenario
  case S_LOSER:
    if e = 0 then return 3; endif;
    return 4;
  case S_ADDS:
    switch e
    case 0: return 1;
    case 1: return 3;
    else    return 4;
    endswitch;
  else
    if e = 0 then return 4; endif;
    return 2;
  endswitch;
end;

function RemoteEdgeFrom(g : RemoteEdge) : Vertex;
begin
  return 3 + g;
end;

function RemoteEdgeTo(g : RemoteEdge) : Vertex;
begin
  switch scenario
  case S_LOSER:
    if g = 0 then return 0; endif;
    return 3;
  case S_ADDS:
    return 2;
  else
    if g = 0 then return 4; endif;
    return 2;
  endswitch;
end;

function Less(sa : Size; a : Vertex; sb : Size; b : Vertex) : boolean;
begin
  return sa < sb | (sa = sb & a < b);
end;

function AddSize(a : Size; b : Size) : Size;
begin
  if a + b > MAX_SIZE then return MAX_SIZE; endif;
  return a + b;
end;

function MinId(a : Id; b : Id) : Id;
begin
  if a < b then return a; endif;
  return b;
end;

-- ---------------------------------------------------------------------------
-- Forest views
-- ---------------------------------------------------------------------------
function ReachesRoot(v : Vertex) : boolean;
var
  u : Vertex;
  n : 0..VERTS;
begin
  u := v;
  n := 0;
  while vertices[u].parent != u & n < VERTS do
    u := vertices[u].parent;
    n := n + 1;
  endwhile;
  return vertices[u].parent = u;
end;

function RootOf(v : Vertex) : Vertex;
var
  u : Vertex;
  n : 0..VERTS;
begin
  u := v;
  n := 0;
  while vertices[u].parent != u & n < VERTS do
    u := vertices[u].parent;
    n := n + 1;
  endwhile;
  return u;
end;

-- root at the start of the cycle
function SnapshotRootOf(v : Vertex) : Vertex;
var
  u : Vertex;
  n : 0..VERTS;
begin
  u := v;
  n := 0;
  while snapshot[u].parent != u & n < VERTS do
    u := snapshot[u].parent;
    n := n + 1;
  endwhile;
  return u;
end;

function DataConserved(r : Vertex) : boolean;
var
  size    : 0..VERTS * MAX_SIZE;
  parity  : boolean;
  low     : Id;
begin
  size := 0;
  parity := false;
  low := VERTS;
  for u : Vertex do
    if RootOf(u) = r then
      size := size + Weight(u);
      parity := parity != Defect(u);
      low := MinId(low, u);
    endif;
  endfor;
  return vertices[r].size = size & vertices[r].parity = parity & !vertices[r].neutral
         & vertices[r].low = low;
end;

-- ---------------------------------------------------------------------------
-- Links and adds
-- ---------------------------------------------------------------------------

-- Both the merge arbiter and the remote tile decide on the pointer at the
-- start of the cycle, and the write lands at the end of it.
procedure Link(l : Vertex; w : Vertex; var granted : boolean);
begin
  granted := false;
  if NO_ROOT_CHECK | snapshot[l].parent = l then
    if vertices[w].parent != w then
      event[EV_STALE_WINNER] := true;
    endif;
    vertices[l].parent := w;
    vertices[l].lost := true;
    if vertices[l].losses < 2 then
      vertices[l].losses := vertices[l].losses + 1;
    endif;
    granted := true;
  endif;
end;

procedure ApplyAdd(r : Vertex; m : Msg);
begin
  if snapshot[r].parent != r then
    error "add lands on a vertex that is not a root";
  endif;
  vertices[r].size    := AddSize(snapshot[r].size, m.size);
  vertices[r].parity  := snapshot[r].parity != m.parity;
  vertices[r].neutral := snapshot[r].neutral | m.neutral;
  vertices[r].low     := MinId(snapshot[r].low, m.low);
end;

function LoserData(v : Vertex) : Msg;
var
  m : Msg;
begin
  undefine m;
  m.kind := M_ADD;
  m.size := snapshot[v].size;
  m.parity := snapshot[v].parity;
  m.neutral := snapshot[v].neutral;
  m.low := snapshot[v].low;
  return m;
end;

-- ---------------------------------------------------------------------------
-- Engines
-- ---------------------------------------------------------------------------
procedure BeginWalk(var e : EngineState; v : Vertex);
begin
  e.cur := v;
  for u : Vertex do
    e.visited[u] := false;
  endfor;
  e.engine := ENG_WALK;
end;

-- The tile's engine walks tile edges and local losers; the remote tile's
-- engine walks remote edges and remote losers.
procedure StartNext(var e : EngineState; mine_local : boolean);
var
  found : boolean;
  linking : boolean;
begin
  undefine e;
  e.engine := ENG_IDLE;
  found := false;
  linking := phase = P_UNION | (!mine_local & LINK_IN_FIND & phase = P_FIND);

  if phase = P_FIND | phase = P_UNION then
    if mine_local then
      for i : TileEdge do
        if !found & TileEdgeUsed(i)
           & ((phase = P_FIND & tile_edge[i] = E_NEW)
              | (phase = P_UNION & tile_edge[i] = E_PENDING)) then
          found := true;
          if phase = P_FIND then e.job := J_FIND; else e.job := J_UNION; endif;
          e.edge := i;
          e.second := false;
          BeginWalk(e, TileEdgeFrom(i));
        endif;
      endfor;
    else
      for i : RemoteEdge do
        if !found
           & ((phase = P_FIND & remote_edge[i] = E_NEW)
              | (phase = P_UNION & remote_edge[i] = E_PENDING)) then
          found := true;
          if linking then e.job := J_UNION; else e.job := J_FIND; endif;
          e.edge := i;
          e.second := false;
          BeginWalk(e, RemoteEdgeFrom(i));
        endif;
      endfor;
    endif;
  elsif phase = P_ADD then
    for v : Vertex do
      if !found & Local(v) = mine_local & vertices[v].lost then
        found := true;
        e.job := J_ADD;
        e.vert := v;
        if ADD_TO_WINNER & mine_local then
          e.target := vertices[v].parent;
          e.engine := ENG_ADD;
        else
          BeginWalk(e, vertices[v].parent);
        endif;
      endif;
    endfor;
  endif;
end;

function EdgeEnd(mine_local : boolean; i : EdgeIndex; far : boolean) : Vertex;
begin
  if mine_local then
    if far then return TileEdgeTo(i); endif;
    return TileEdgeFrom(i);
  endif;
  if far then return RemoteEdgeTo(i); endif;
  return RemoteEdgeFrom(i);
end;

procedure SetEdge(mine_local : boolean; i : EdgeIndex; s : EdgeState);
begin
  if mine_local then
    tile_edge[i] := s;
  else
    remote_edge[i] := s;
  endif;
end;

-- The walk has reached root r (of size, when it is a union walk). The
-- write-back stores r in every visited vertex of the engine's own tile in
-- this cycle. The root itself is written only in the COMPRESS_ROOT variant.
procedure EndWalk(var e : EngineState; mine_local : boolean; r : Vertex;
                  size : Size);
var
  store : Vertex;
begin
  store := r;
  if WRITEBACK_ROOT0 & e.job != J_ADD then
    if e.second then store := e.root0; endif;
  endif;
  for v : Vertex do
    if e.visited[v] then
      if SnapshotRootOf(v) != SnapshotRootOf(store) then
        error "write-back moves a vertex to another cluster";
      endif;
      vertices[v].parent := store;
      written[store] := true;
    endif;
  endfor;
  if COMPRESS_ROOT & mine_local & Local(r) then
    vertices[r].parent := r;
  endif;

  switch e.job
  case J_FIND:
    if !e.second then
      e.root0 := r;
      e.second := true;
      BeginWalk(e, EdgeEnd(mine_local, e.edge, true));
    else
      if r = e.root0 then
        SetEdge(mine_local, e.edge, E_FULL);
      else
        SetEdge(mine_local, e.edge, E_PENDING);
      endif;
      StartNext(e, mine_local);
    endif;

  case J_UNION:
    if !e.second then
      e.root0 := r;
      e.size0 := size;
      e.second := true;
      BeginWalk(e, EdgeEnd(mine_local, e.edge, true));
    elsif r = e.root0 then
      SetEdge(mine_local, e.edge, E_FULL);
      StartNext(e, mine_local);
    else
      if (mine_local & LOSER_BY_ID & e.root0 < r)
         | (!(mine_local & LOSER_BY_ID) & Less(e.size0, e.root0, size, r)) then
        e.loser := e.root0;
        e.winner := r;
      else
        e.loser := r;
        e.winner := e.root0;
      endif;
      undefine e.cur;
      undefine e.visited;
      undefine e.root0;
      undefine e.size0;
      undefine e.second;
      e.engine := ENG_LINK;
    endif;

  case J_ADD:
    undefine e.cur;
    undefine e.visited;
    e.target := r;
    e.engine := ENG_ADD;
  endswitch;
end;

procedure LinkResult(var e : EngineState; mine_local : boolean; granted : boolean);
begin
  if granted then
    SetEdge(mine_local, e.edge, E_FULL);
  else
    SetEdge(mine_local, e.edge, E_REFUSED);
  endif;
  StartNext(e, mine_local);
end;

procedure FinishAdd(var e : EngineState; mine_local : boolean);
var
  v : Vertex;
begin
  v := e.vert;
  vertices[v].lost := false;
  undefine vertices[v].size;
  undefine vertices[v].parity;
  undefine vertices[v].neutral;
  undefine vertices[v].low;
  StartNext(e, mine_local);
end;

-- ---------------------------------------------------------------------------
-- Remote tile
-- ---------------------------------------------------------------------------
function RemoteCanStep() : boolean;
begin
  switch remote.engine
  case ENG_WALK:
    return !Local(remote.cur) | !req_in.full;
  case ENG_LINK:
    return !Local(remote.loser) | !req_in.full;
  case ENG_ADD:
    return !Local(remote.target) | !rsp_in.full;
  else
    return false;
  endswitch;
end;

function EnvReady(a : EnvAction) : boolean;
begin
  switch a
  case ENV_IDLE:   return true;
  case ENV_SERVE:  return req_out.full & !rsp_in.full;
  case ENV_ABSORB: return rsp_out.full;
  else             return RemoteCanStep();
  endswitch;
end;

-- Remote pointers are followed in one action. The remote tile's own timing
-- is not modelled, only its messages to and from this tile.
procedure RemoteStep();
var
  u       : Vertex;
  n       : 0..VERTS;
  granted : boolean;
  m       : Msg;
begin
  switch remote.engine
  case ENG_WALK:
    if Local(remote.cur) then
      undefine m;
      m.kind := M_RD;
      m.v := remote.cur;
      req_in.full := true;
      req_in.m := m;
      remote.engine := ENG_WAIT_PTR;
    else
      u := remote.cur;
      n := 0;
      while !Local(u) & vertices[u].parent != u & n < VERTS do
        remote.visited[u] := true;
        u := vertices[u].parent;
        n := n + 1;
      endwhile;
      if !Local(u) & vertices[u].parent = u then
        EndWalk(remote, false, u, vertices[u].size);
      else
        remote.cur := u;
      endif;
    endif;

  case ENG_LINK:
    if Local(remote.loser) then
      undefine m;
      m.kind := M_LINK;
      m.v := remote.loser;
      m.w := remote.winner;
      req_in.full := true;
      req_in.m := m;
      remote.engine := ENG_WAIT_LACK;
    else
      Link(remote.loser, remote.winner, granted);
      LinkResult(remote, false, granted);
    endif;

  case ENG_ADD:
    m := LoserData(remote.vert);
    m.v := remote.target;
    if Local(remote.target) then
      rsp_in.full := true;
      rsp_in.m := m;
    else
      ApplyAdd(remote.target, m);
    endif;
    FinishAdd(remote, false);
  else
  endswitch;
end;

procedure RemoteServe();
var
  m       : Msg;
  a       : Msg;
  granted : boolean;
begin
  m := req_out.m;
  req_out.full := false;
  undefine req_out.m;
  undefine a;
  if m.kind = M_RD then
    a.kind := M_PTR;
    a.v := m.v;
    a.w := snapshot[m.v].parent;
    a.flag := snapshot[m.v].parent = m.v;
    if a.flag then
      a.size := snapshot[m.v].size;
    endif;
  else
    Link(m.v, m.w, granted);
    a.kind := M_LACK;
    a.flag := granted;
  endif;
  rsp_in.full := true;
  rsp_in.m := a;
end;

procedure RemoteAbsorb();
var
  m : Msg;
begin
  m := rsp_out.m;
  rsp_out.full := false;
  undefine rsp_out.m;
  switch m.kind
  case M_PTR:
    if remote.engine != ENG_WAIT_PTR | m.v != remote.cur then
      error "PTR reaches a remote tile that has no such read outstanding";
    endif;
    if m.flag then
      EndWalk(remote, false, m.v, m.size);
    else
      remote.cur := m.w;
      remote.engine := ENG_WALK;
    endif;
  case M_LACK:
    if remote.engine != ENG_WAIT_LACK then
      error "LACK reaches a remote tile that has no link outstanding";
    endif;
    LinkResult(remote, false, m.flag);
  case M_ADD:
    ApplyAdd(m.v, m);
  else
    error "request in the response output";
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Controller
-- ---------------------------------------------------------------------------
procedure Issue(p : Phase);
begin
  phase := p;
  StartNext(walker, true);
  StartNext(remote, false);
end;

procedure Load(s : Scenario; h : WeightSet);
var
  m : Msg;
begin
  scenario := s;
  heavier := h;
  undefine round;
  undefine snapshot;
  undefine written;
  for ev : Event do
    event[ev] := false;
  endfor;

  for v : Vertex do
    undefine vertices[v];
    vertices[v].parent := v;
    vertices[v].lost := false;
    vertices[v].losses := 0;
  endfor;
  if s = S_LOSER then
    vertices[0].parent := 1;
    vertices[1].parent := 2;
  elsif s = S_RACE then
    vertices[0].parent := 3;
    vertices[3].parent := 1;
  endif;

  for v : Vertex do
    if vertices[v].parent = v then
      vertices[v].size := 0;
      vertices[v].parity := false;
      vertices[v].neutral := false;
      vertices[v].low := VERTS;
    endif;
  endfor;
  for v : Vertex do
    vertices[RootOf(v)].size := vertices[RootOf(v)].size + Weight(v);
    vertices[RootOf(v)].parity := vertices[RootOf(v)].parity != Defect(v);
    vertices[RootOf(v)].low := MinId(vertices[RootOf(v)].low, v);
  endfor;

  for i : TileEdge do
    if TileEdgeUsed(i) then
      tile_edge[i] := E_NEW;
    else
      tile_edge[i] := E_FULL;
    endif;
  endfor;
  for i : RemoteEdge do
    remote_edge[i] := E_NEW;
  endfor;

  last_grant := SRC_CROSSBAR;
  undefine req_out;
  undefine rsp_out;
  undefine req_in;
  undefine rsp_in;
  req_out.full := false;
  rsp_out.full := false;
  req_in.full := false;
  rsp_in.full := false;

  Issue(P_FIND);

  if STRAY != 0 then
    undefine m;
    m.v := 0;
    m.w := 0;
    m.flag := false;
    m.size := 0;
    switch STRAY
    case 1, 7: m.kind := M_PTR;
    case 2, 8: m.kind := M_LACK;
    case 3:    m.kind := M_ADD;
    case 5:    m.kind := M_LINK;
    case 6:    m.kind := M_PTR;
    else       m.kind := M_RD;
    endswitch;
    if STRAY <= 4 then
      rsp_in.full := true;
      rsp_in.m := m;
    elsif STRAY <= 6 then
      req_in.full := true;
      req_in.m := m;
    else
      rsp_out.full := true;
      rsp_out.m := m;
    endif;
  endif;
end;

ruleset s : Scenario; h : WeightSet do
  startstate "scenario"
    Load(s, h);
  endstartstate;
endruleset;

rule "barrier passes"
  phase != P_DONE & walker.engine = ENG_IDLE & remote.engine = ENG_IDLE
  & !req_out.full & !rsp_out.full & !req_in.full & !rsp_in.full
==>
begin
  for ev : Event do
    event[ev] := false;
  endfor;
  switch phase
  case P_FIND:
    round := 1;
    Issue(P_UNION);
  case P_UNION:
    if (exists i : TileEdge do tile_edge[i] = E_REFUSED endexists)
       | (exists i : RemoteEdge do remote_edge[i] = E_REFUSED endexists) then
      for i : TileEdge do
        if tile_edge[i] = E_REFUSED then tile_edge[i] := E_PENDING; endif;
      endfor;
      for i : RemoteEdge do
        if remote_edge[i] = E_REFUSED then remote_edge[i] := E_PENDING; endif;
      endfor;
      if round < MAX_ROUNDS then
        round := round + 1;
      endif;
      Issue(P_UNION);
    else
      undefine round;
      Issue(P_ADD);
    endif;
  case P_ADD:
    phase := P_DONE;
  else
  endswitch;
endrule;

rule "scenario restarts"
  phase = P_DONE
==>
begin
  Load(scenario, heavier);
endrule;

-- ---------------------------------------------------------------------------
-- Clock cycle
-- ---------------------------------------------------------------------------

-- One firing is one clk cycle of the tile. Vertices 0 to 2 sit in the tile
-- and vertices 3 and 4 in a remote tile, which stands for the crossbar and
-- every other tile and takes at most one action in a cycle.
ruleset a : EnvAction do
  rule "clock cycle"
    phase != P_DONE & EnvReady(a)
  ==>
  var
    engine_wants   : boolean;
    crossbar_wants : boolean;
    take_engine    : boolean;
    take_crossbar  : boolean;
    answer_used    : boolean;
    walker_reads   : boolean;
    granted        : boolean;
    linked         : Id;
    served         : Id;
    read_root      : Id;
    p              : Vertex;
    m              : Msg;
    ans            : Msg;
  begin
    snapshot := vertices;
    for v : Vertex do
      written[v] := false;
    endfor;
    for ev : Event do
      event[ev] := false;
    endfor;
    linked := VERTS;
    served := VERTS;
    read_root := VERTS;

    -- unexpected inputs
    if req_in.full then
      if req_in.m.kind = M_LINK & phase != P_UNION & !LINK_IN_FIND then
        error "LINK outside a union round";
      elsif req_in.m.kind != M_RD & req_in.m.kind != M_LINK then
        error "response in the request input";
      endif;
    endif;
    if rsp_in.full then
      switch rsp_in.m.kind
      case M_PTR:
        if walker.engine != ENG_WAIT_PTR | rsp_in.m.v != walker.cur then
          error "PTR without a read outstanding";
        endif;
      case M_LACK:
        if walker.engine != ENG_WAIT_LACK then
          error "LACK without a link outstanding";
        endif;
      case M_ADD:
        if phase != P_ADD then
          error "ADD outside the add phase";
        endif;
      else
        error "request in the response input";
      endswitch;
    endif;

    -- merge arbiter
    engine_wants := (walker.engine = ENG_LINK & Local(walker.loser))
                    | (walker.engine = ENG_ADD & Local(walker.target));
    crossbar_wants := (req_in.full & req_in.m.kind = M_LINK & !rsp_out.full
                       & (phase = P_UNION | LINK_IN_FIND))
                      | (rsp_in.full & rsp_in.m.kind = M_ADD);
    take_engine := false;
    take_crossbar := false;
    if engine_wants & crossbar_wants then
      if walker.engine = ENG_LINK & req_in.full & req_in.m.kind = M_LINK
         & req_in.m.v = walker.loser then
        event[EV_TWO_LINKS_ONE_ROOT] := true;
      endif;
      if walker.engine = ENG_ADD then
        event[EV_TWO_ADDS] := true;
      endif;
      if ARBITER_BOTH then
        take_engine := true;
        take_crossbar := true;
      elsif last_grant = SRC_ENGINE then
        take_crossbar := true;
      else
        take_engine := true;
      endif;
    else
      take_engine := engine_wants;
      take_crossbar := crossbar_wants;
    endif;
    if take_crossbar then
      last_grant := SRC_CROSSBAR;
    elsif take_engine then
      last_grant := SRC_ENGINE;
    endif;

    answer_used := false;
    if take_crossbar then
      if req_in.full & req_in.m.kind = M_LINK then
        m := req_in.m;
      else
        m := rsp_in.m;
      endif;
      if m.kind = M_LINK then
        Link(m.v, m.w, granted);
        if granted then linked := m.v; endif;
        req_in.full := false;
        undefine req_in.m;
        if granted | !NO_REFUSAL_ANSWER then
          undefine ans;
          ans.kind := M_LACK;
          ans.flag := granted;
          rsp_out.full := true;
          rsp_out.m := ans;
          answer_used := true;
        endif;
      else
        ApplyAdd(m.v, m);
        rsp_in.full := false;
        undefine rsp_in.m;
      endif;
    endif;
    if take_engine then
      if walker.engine = ENG_LINK then
        Link(walker.loser, walker.winner, granted);
        if granted then linked := walker.loser; endif;
        LinkResult(walker, true, granted);
      else
        m := LoserData(walker.vert);
        ApplyAdd(walker.target, m);
        FinishAdd(walker, true);
      endif;
    endif;

    -- server: a read in the same cycle as a link write gets the old pointer
    if req_in.full & req_in.m.kind = M_RD & !rsp_out.full & !answer_used then
      m := req_in.m;
      req_in.full := false;
      undefine req_in.m;
      undefine ans;
      ans.kind := M_PTR;
      ans.v := m.v;
      ans.w := snapshot[m.v].parent;
      ans.flag := snapshot[m.v].parent = m.v;
      if ans.flag then
        ans.size := snapshot[m.v].size;
      endif;
      rsp_out.full := true;
      rsp_out.m := ans;
      answer_used := true;
      served := m.v;
    endif;

    -- walker, one pointer hop per cycle
    walker_reads := false;
    if !take_engine then
      switch walker.engine
      case ENG_WALK:
        if Local(walker.cur) then
          walker_reads := true;
          p := snapshot[walker.cur].parent;
          if p = walker.cur then
            read_root := p;
            if exists v : Vertex do walker.visited[v] endexists & linked != VERTS then
              event[EV_WRITEBACK_AND_LINK] := true;
            endif;
            EndWalk(walker, true, p, snapshot[p].size);
          else
            walker.visited[walker.cur] := true;
            walker.cur := p;
          endif;
        elsif !req_out.full then
          undefine m;
          m.kind := M_RD;
          m.v := walker.cur;
          req_out.full := true;
          req_out.m := m;
          walker.engine := ENG_WAIT_PTR;
        endif;

      case ENG_WAIT_PTR:
        if rsp_in.full & rsp_in.m.kind = M_PTR then
          m := rsp_in.m;
          rsp_in.full := false;
          undefine rsp_in.m;
          if m.flag then
            EndWalk(walker, true, m.v, m.size);
          else
            walker.cur := m.w;
            walker.engine := ENG_WALK;
          endif;
        endif;

      case ENG_LINK:
        if !Local(walker.loser) & !req_out.full then
          undefine m;
          m.kind := M_LINK;
          m.v := walker.loser;
          m.w := walker.winner;
          req_out.full := true;
          req_out.m := m;
          walker.engine := ENG_WAIT_LACK;
        endif;

      case ENG_WAIT_LACK:
        if rsp_in.full & rsp_in.m.kind = M_LACK then
          granted := rsp_in.m.flag;
          rsp_in.full := false;
          undefine rsp_in.m;
          LinkResult(walker, true, granted);
        endif;

      case ENG_ADD:
        -- answers to requests take the response output first
        if !Local(walker.target) & !rsp_out.full & !answer_used then
          m := LoserData(walker.vert);
          m.v := walker.target;
          rsp_out.full := true;
          rsp_out.m := m;
          FinishAdd(walker, true);
        endif;
      else
      endswitch;
    endif;

    if read_root != VERTS & read_root = linked then
      event[EV_READ_LINKED_ROOT] := true;
    endif;
    if served != VERTS & served = linked then
      event[EV_SERVE_LINKED] := true;
    endif;
    if served != VERTS & walker_reads then
      event[EV_SERVE_WHILE_WALK] := true;
    endif;

    -- remote tile, at most one action
    switch a
    case ENV_SERVE:  RemoteServe();
    case ENV_ABSORB: RemoteAbsorb();
    case ENV_STEP:   RemoteStep();
    else
    endswitch;

    -- without links in find and add, a write-back stores a root that is
    -- still a root when the cycle ends
    if phase = P_FIND | phase = P_ADD then
      for v : Vertex do
        if written[v] & vertices[v].parent != v then
          error "write-back in find or add stores a vertex that is not a root";
        endif;
      endfor;
    endif;

    undefine snapshot;
    undefine written;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------
invariant "parent pointers form no cycle"
  forall v : Vertex do ReachesRoot(v) endforall;

invariant "a root loses at most one link in a step"
  forall v : Vertex do vertices[v].losses <= 1 endforall;

invariant "a vertex that lost a link is not a root"
  forall v : Vertex do vertices[v].losses = 0 | vertices[v].parent != v endforall;

invariant "root data is the sum over its cluster after add"
  phase != P_DONE |
  forall v : Vertex do vertices[v].parent != v | DataConserved(v) endforall;

liveness "every step ends"
  phase = P_DONE;

-- ---------------------------------------------------------------------------
-- Collisions that the run must reach
-- ---------------------------------------------------------------------------
cover "the walker reads a root in the cycle it is linked"
  event[EV_READ_LINKED_ROOT];

cover "the server reads a pointer in the cycle a link writes it"
  event[EV_SERVE_LINKED];

cover "the server reads while the walker reads"
  event[EV_SERVE_WHILE_WALK];

cover "both arbiter inputs hold a link on one root"
  event[EV_TWO_LINKS_ONE_ROOT];

cover "both arbiter inputs hold an add"
  event[EV_TWO_ADDS];

cover "a write-back and a link write land in one cycle"
  event[EV_WRITEBACK_AND_LINK];

cover "a link is granted to a winner that is no longer a root"
  event[EV_STALE_WINNER];

cover "a link is refused"
  exists i : TileEdge do tile_edge[i] = E_REFUSED endexists
  | exists i : RemoteEdge do remote_edge[i] = E_REFUSED endexists;

cover "a second union round runs"
  phase = P_UNION & round = 2;
