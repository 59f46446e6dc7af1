-- ---------------------------------------------------------------------------
-- ufd_messages.m : cross-tile find, union, add and refresh messages
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------
const
  TILES          : 3;
  VERTS          : 4;
  EDGES          : 14;
  RING_EDGES     : 6;
  RING_SETS      : 64;
  DEFECT_SETS    : 16;
  DEPTH          : 2;
  NOTICE_DEPTH   : 1;
  MAX_NEW        : 3;
  MAX_SIZE       : 15;
  DR5_FINDS      : 7;
  MAX_ROUNDS     : 3;

-- A fault run may leave out the ring windows, and the covers with them.
  RING_WINDOWS   : true;
  COVERS         : true;

-- Fault variants, all false in the checked model. The run script sets one
-- at a time and expects the checker to report the failure it causes.
  NO_ROOT_CHECK      : false;
  ADD_AT_LINK        : false;
  ADD_TO_WINNER      : false;
  BARRIER_TILES_ONLY : false;
  SINGLE_CLASS       : false;
  NO_ADD_NOTICE      : false;
  NO_LINK_NOTICE     : false;
  FORWARD_READS      : false;
  NO_REFUSAL_ANSWER  : false;
  RETRY_OLD_ROOTS    : false;
  ANSWER_NO_CREDIT   : false;
  NOTICE_NO_CREDIT   : false;

-- A stray message when a phase is issued: 1 and 2 at REFRESH (LINK to tile 0
-- and PTR to tile 1, or LACK and ADD), 3 to 5 to tile 0, which does not hold
-- the vertex (RD at FIND, LINK at the first union round, ADD at ADD). 0 in
-- the checked model.
  STRAY              : 0;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------
type
  Tile       : 0..TILES-1;
  Vertex     : 0..VERTS-1;
  Id         : 0..VERTS;
  Edge       : 0..EDGES-1;
  Class      : 0..1;
  Slot       : 0..DEPTH-1;
  Fill       : 0..DEPTH;
  NoticeSlot : 0..NOTICE_DEPTH-1;
  NoticeFill : 0..NOTICE_DEPTH;
  Size       : 0..MAX_SIZE;
  Losses     : 0..2;
  RingSet    : 0..RING_SETS-1;
  DefectSet  : 0..DEFECT_SETS-1;

  Scenario   : enum { S_RING, S_DR3, S_DR5 };
  Phase      : enum { P_GROW, P_FIND, P_UNION, P_ADD, P_REFRESH };
  EdgeState  : enum { E_OPEN, E_FULL, E_NEW, E_PENDING, E_REFUSED, E_RETRY,
                      E_BOUNDARY };
  Engine     : enum { ENG_IDLE, ENG_WALK, ENG_WAIT_PTR, ENG_LINK, ENG_WAIT_LACK,
                      ENG_ADD };
  Job        : enum { J_FIND, J_UNION, J_ADD_LOSER, J_ADD_BOUNDARY, J_REFRESH };
  Kind       : enum { M_RD, M_LINK, M_PTR, M_LACK, M_ADD };

  Msg : record
    kind    : Kind;
    src     : Tile;
    dst     : Tile;
    v       : Vertex;
    w       : Vertex;
    flag    : boolean;
    size    : Size;
    parity  : boolean;
    neutral : boolean;
    low     : Id;
  end;

  Fifo : record
    fill : Fill;
    slot : array [Slot] of Msg;
  end;

  NoticeFifo : record
    fill : NoticeFill;
    slot : array [NoticeSlot] of Vertex;
  end;

  VertexState : record
    parent  : Vertex;
    size    : Size;
    parity  : boolean;
    neutral : boolean;
    low     : Id;
    lost    : boolean;
    tag     : Vertex;
    touched : boolean;
    grow    : boolean;
    defect  : boolean;
    reached : boolean;
    losses  : Losses;
  end;

  TileState : record
    engine  : Engine;
    job     : Job;
    edge    : Edge;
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
  scenario      : Scenario;
  phase         : Phase;
  first         : boolean;
  round         : 0..MAX_ROUNDS;
  vertices      : array [Vertex] of VertexState;
  edge          : array [Edge] of EdgeState;
  tile          : array [Tile] of TileState;
  crossbar_in   : array [Tile] of array [Class] of Fifo;
  tile_in       : array [Tile] of array [Class] of Fifo;
  out_credit    : array [Tile] of array [Class] of Fill;
  in_credit     : array [Tile] of array [Class] of Fill;
  notice        : array [Tile] of NoticeFifo;
  notice_credit : array [Tile] of NoticeFill;
  old_loser     : array [Edge] of Vertex;
  old_winner    : array [Edge] of Vertex;

-- ---------------------------------------------------------------------------
-- Scenario geometry
-- ---------------------------------------------------------------------------

-- Ring: v0 and v1 in tile 0, v2 in tile 1, v3 in tile 2.
-- DR-3: a = v0 in tile 0, b = v1 and a1 = v2 in tile 1, c = v3 in tile 2.
-- DR-5: x0, x1 = v0, v1 in tile 0 and y0, y1 = v2, v3 in tile 1.
function Owner(v : Vertex) : Tile;
begin
  switch scenario
  case S_RING:
    if v <= 1 then return 0; elsif v = 2 then return 1; else return 2; endif;
  case S_DR3:
    if v = 0 then return 0; elsif v <= 2 then return 1; else return 2; endif;
  else
    if v <= 1 then return 0; else return 1; endif;
  endswitch;
end;

function Weight(v : Vertex) : Size;
begin
  if scenario = S_DR3 then
    switch v
    case 0: return 2;
    case 1: return 4;
    case 2: return 1;
    else    return 2;
    endswitch;
  endif;
  return 1;
end;

function EdgeUsed(e : Edge) : boolean;
begin
  switch scenario
  case S_RING: return e < RING_EDGES;
  case S_DR3:  return e < 3;
  else         return e < 2 * DR5_FINDS;
  endswitch;
end;

function EdgeToBoundary(e : Edge) : boolean;
begin
  return scenario = S_RING & e >= 4 & e < RING_EDGES;
end;

function EdgeFrom(e : Edge) : Vertex;
begin
  switch scenario
  case S_RING:
    switch e
    case 0: return 0;
    case 1: return 1;
    case 2: return 2;
    case 3: return 3;
    case 4: return 1;
    else    return 3;
    endswitch;
  case S_DR3:
    switch e
    case 0: return 0;
    case 1: return 2;
    else    return 3;
    endswitch;
  else
    if e < DR5_FINDS then return 1; else return 3; endif;
  endswitch;
end;

-- The far end; meaningless for a boundary edge.
function EdgeTo(e : Edge) : Vertex;
begin
  switch scenario
  case S_RING:
    switch e
    case 0: return 1;
    case 1: return 2;
    case 2: return 3;
    case 3: return 0;
    else    return 0;
    endswitch;
  case S_DR3:
    switch e
    case 0: return 1;
    case 1: return 1;
    else    return 0;
    endswitch;
  else
    if e < DR5_FINDS then return 3; else return 1; endif;
  endswitch;
end;

function EdgeOwner(e : Edge) : Tile;
begin
  return Owner(EdgeFrom(e));
end;

function ClassOf(k : Kind) : Class;
begin
  if SINGLE_CLASS | k = M_RD | k = M_LINK then return 0; endif;
  return 1;
end;

function Bit(s : RingSet; e : Edge) : boolean;
begin
  return ((s >> e) & 1) = 1;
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

function DataConserved(r : Vertex) : boolean;
var
  size    : 0..VERTS * MAX_SIZE;
  parity  : boolean;
  neutral : boolean;
  low     : Id;
begin
  size := 0;
  parity := false;
  neutral := false;
  low := VERTS;
  for u : Vertex do
    if RootOf(u) = r then
      size := size + Weight(u);
      parity := parity != vertices[u].defect;
      neutral := neutral | vertices[u].reached;
      low := MinId(low, u);
    endif;
  endfor;
  return vertices[r].size = size & vertices[r].parity = parity & vertices[r].neutral = neutral
         & vertices[r].low = low;
end;

function Drained() : boolean;
begin
  return forall t : Tile do
           notice[t].fill = 0 &
           forall c : Class do crossbar_in[t][c].fill = 0 & tile_in[t][c].fill = 0 endforall
         endforall;
end;

function Quiet() : boolean;
begin
  return forall t : Tile do
           tile[t].engine = ENG_IDLE &
           forall c : Class do tile_in[t][c].fill = 0 endforall &
           (BARRIER_TILES_ONLY |
            (notice[t].fill = 0 &
             forall c : Class do crossbar_in[t][c].fill = 0 endforall))
         endforall;
end;

-- ---------------------------------------------------------------------------
-- Buffers and credits
-- ---------------------------------------------------------------------------
procedure Push(var f : Fifo; m : Msg);
begin
  f.slot[f.fill] := m;
  f.fill := f.fill + 1;
end;

procedure Pop(var f : Fifo);
begin
  for i : Slot do
    if i + 1 < f.fill then
      f.slot[i] := f.slot[i + 1];
    endif;
  endfor;
  f.fill := f.fill - 1;
  undefine f.slot[f.fill];
end;

procedure Send(t : Tile; m : Msg);
var
  c : Class;
begin
  c := ClassOf(m.kind);
  assert out_credit[t][c] > 0 "message sent without a credit";
  out_credit[t][c] := out_credit[t][c] - 1;
  Push(crossbar_in[t][c], m);
end;

procedure SendNotice(t : Tile; r : Vertex);
begin
  assert notice_credit[t] > 0 "notice sent without a credit";
  notice_credit[t] := notice_credit[t] - 1;
  notice[t].slot[notice[t].fill] := r;
  notice[t].fill := notice[t].fill + 1;
end;

-- ---------------------------------------------------------------------------
-- Merge arbiter
-- ---------------------------------------------------------------------------
procedure Link(l : Vertex; w : Vertex; var granted : boolean);
begin
  granted := false;
  if NO_ROOT_CHECK | vertices[l].parent = l then
    vertices[l].parent := w;
    if vertices[l].losses < 2 then
      vertices[l].losses := vertices[l].losses + 1;
    endif;
    if ADD_AT_LINK then
      vertices[w].size    := AddSize(vertices[w].size, vertices[l].size);
      vertices[w].parity  := vertices[w].parity != vertices[l].parity;
      vertices[w].neutral := vertices[w].neutral | vertices[l].neutral;
      vertices[w].low     := MinId(vertices[w].low, vertices[l].low);
      for v : Vertex do
        if vertices[v].tag = w then
          vertices[v].touched := true;
        endif;
      endfor;
    else
      vertices[l].lost := true;
    endif;
    if !NO_LINK_NOTICE then
      SendNotice(Owner(l), l);
    endif;
    granted := true;
  endif;
end;

procedure ApplyAdd(r : Vertex; size : Size; parity : boolean; neutral : boolean;
                   low : Id);
begin
  if vertices[r].parent != r then
    error "add lands on a vertex that is not a root";
  endif;
  vertices[r].size    := AddSize(vertices[r].size, size);
  vertices[r].parity  := vertices[r].parity != parity;
  vertices[r].neutral := vertices[r].neutral | neutral;
  vertices[r].low     := MinId(vertices[r].low, low);
end;

-- ---------------------------------------------------------------------------
-- Root-find engine
-- ---------------------------------------------------------------------------
procedure BeginWalk(t : Tile; v : Vertex);
begin
  tile[t].cur := v;
  for u : Vertex do
    tile[t].visited[u] := false;
  endfor;
  tile[t].engine := ENG_WALK;
end;

procedure ClearEngine(t : Tile);
begin
  undefine tile[t];
  tile[t].engine := ENG_IDLE;
end;

procedure StartNext(t : Tile);
var
  found : boolean;
begin
  ClearEngine(t);
  found := false;

  switch phase
  case P_FIND:
    for e : Edge do
      if !found & EdgeUsed(e) & EdgeOwner(e) = t & edge[e] = E_NEW then
        found := true;
        tile[t].job := J_FIND;
        tile[t].edge := e;
        tile[t].second := false;
        BeginWalk(t, EdgeFrom(e));
      endif;
    endfor;

  case P_UNION:
    for e : Edge do
      if !found & EdgeUsed(e) & EdgeOwner(e) = t & edge[e] = E_RETRY then
        found := true;
        tile[t].job := J_UNION;
        tile[t].edge := e;
        tile[t].loser := old_loser[e];
        tile[t].winner := old_winner[e];
        tile[t].engine := ENG_LINK;
      endif;
    endfor;
    for e : Edge do
      if !found & EdgeUsed(e) & EdgeOwner(e) = t & edge[e] = E_PENDING then
        found := true;
        tile[t].job := J_UNION;
        tile[t].edge := e;
        tile[t].second := false;
        BeginWalk(t, EdgeFrom(e));
      endif;
    endfor;

  case P_ADD:
    for v : Vertex do
      if !found & Owner(v) = t & vertices[v].lost then
        found := true;
        tile[t].job := J_ADD_LOSER;
        tile[t].vert := v;
        if ADD_TO_WINNER then
          tile[t].target := vertices[v].parent;
          tile[t].engine := ENG_ADD;
        else
          BeginWalk(t, vertices[v].parent);
        endif;
      endif;
    endfor;
    for e : Edge do
      if !found & EdgeUsed(e) & EdgeOwner(e) = t & edge[e] = E_BOUNDARY then
        found := true;
        tile[t].job := J_ADD_BOUNDARY;
        tile[t].edge := e;
        BeginWalk(t, EdgeFrom(e));
      endif;
    endfor;

  case P_REFRESH:
    for v : Vertex do
      if !found & Owner(v) = t & vertices[v].touched then
        found := true;
        tile[t].job := J_REFRESH;
        tile[t].vert := v;
        BeginWalk(t, vertices[v].tag);
      endif;
    endfor;

  else
  endswitch;
end;

-- The walk has reached root r, whose data came from the local root table or
-- from a PTR response. Path compression writes r into the visited local
-- vertices. The root itself is never written, because a link may have
-- changed its pointer since it was read.
procedure EndWalk(t : Tile; r : Vertex; size : Size; parity : boolean;
                  neutral : boolean);
var
  old_tag : Vertex;
  e       : Edge;
begin
  for v : Vertex do
    if tile[t].visited[v] then
      vertices[v].parent := r;
    endif;
  endfor;

  switch tile[t].job
  case J_FIND:
    e := tile[t].edge;
    if !tile[t].second then
      tile[t].root0 := r;
      tile[t].second := true;
      BeginWalk(t, EdgeTo(e));
    else
      if r = tile[t].root0 then
        edge[e] := E_FULL;
      else
        edge[e] := E_PENDING;
      endif;
      StartNext(t);
    endif;

  case J_UNION:
    e := tile[t].edge;
    if !tile[t].second then
      tile[t].root0 := r;
      tile[t].size0 := size;
      tile[t].second := true;
      BeginWalk(t, EdgeTo(e));
    elsif r = tile[t].root0 then
      edge[e] := E_FULL;
      StartNext(t);
    else
      if Less(tile[t].size0, tile[t].root0, size, r) then
        tile[t].loser := tile[t].root0;
        tile[t].winner := r;
      else
        tile[t].loser := r;
        tile[t].winner := tile[t].root0;
      endif;
      undefine tile[t].cur;
      undefine tile[t].visited;
      undefine tile[t].root0;
      undefine tile[t].size0;
      undefine tile[t].second;
      tile[t].engine := ENG_LINK;
    endif;

  case J_ADD_LOSER, J_ADD_BOUNDARY:
    undefine tile[t].cur;
    undefine tile[t].visited;
    tile[t].target := r;
    tile[t].engine := ENG_ADD;

  case J_REFRESH:
    old_tag := vertices[tile[t].vert].tag;
    for v : Vertex do
      if Owner(v) = t & vertices[v].tag = old_tag then
        vertices[v].tag := r;
        vertices[v].grow := parity & !neutral;
        vertices[v].touched := false;
      endif;
    endfor;
    StartNext(t);
  endswitch;
end;

procedure Refused(t : Tile);
var
  e : Edge;
begin
  e := tile[t].edge;
  edge[e] := E_REFUSED;
  if RETRY_OLD_ROOTS then
    old_loser[e] := tile[t].loser;
    old_winner[e] := tile[t].winner;
  endif;
end;

procedure FinishAdd(t : Tile);
var
  v : Vertex;
begin
  if tile[t].job = J_ADD_LOSER then
    v := tile[t].vert;
    vertices[v].lost := false;
    undefine vertices[v].size;
    undefine vertices[v].parity;
    undefine vertices[v].neutral;
    undefine vertices[v].low;
  else
    edge[tile[t].edge] := E_FULL;
  endif;
  StartNext(t);
end;

-- ---------------------------------------------------------------------------
-- Window controller
-- ---------------------------------------------------------------------------
procedure Inject(t : Tile; k : Kind; v : Vertex);
var
  m : Msg;
  c : Class;
begin
  undefine m;
  m.kind := k;
  m.src := (t + 1) % TILES;
  m.dst := t;
  m.v := v;
  m.w := v;
  m.flag := false;
  m.size := 0;
  m.parity := false;
  m.neutral := false;
  m.low := VERTS;
  c := ClassOf(k);
  in_credit[t][c] := in_credit[t][c] - 1;
  Push(tile_in[t][c], m);
end;

procedure Issue(p : Phase);
begin
  phase := p;
  for t : Tile do
    StartNext(t);
  endfor;
  if STRAY = 3 & p = P_FIND then
    Inject(0, M_RD, VERTS - 1);
  elsif STRAY = 4 & p = P_UNION & round = 1 then
    Inject(0, M_LINK, VERTS - 1);
  elsif STRAY = 5 & p = P_ADD then
    Inject(0, M_ADD, VERTS - 1);
  elsif STRAY = 1 & p = P_REFRESH then
    Inject(0, M_LINK, 0);
    Inject(1, M_PTR, 0);
  elsif STRAY = 2 & p = P_REFRESH then
    Inject(0, M_LACK, 0);
    Inject(1, M_ADD, 0);
  endif;
end;

procedure Load(s : Scenario; defects : DefectSet);
var
  r : Vertex;
begin
  scenario := s;
  phase := P_GROW;
  first := true;
  undefine round;
  undefine old_loser;
  undefine old_winner;

  for t : Tile do
    ClearEngine(t);
    for c : Class do
      undefine crossbar_in[t][c];
      undefine tile_in[t][c];
      crossbar_in[t][c].fill := 0;
      tile_in[t][c].fill := 0;
      out_credit[t][c] := DEPTH;
      in_credit[t][c] := DEPTH;
    endfor;
    undefine notice[t];
    notice[t].fill := 0;
    notice_credit[t] := NOTICE_DEPTH;
  endfor;

  for e : Edge do
    if EdgeUsed(e) then
      edge[e] := E_OPEN;
    else
      edge[e] := E_FULL;
    endif;
  endfor;

  for v : Vertex do
    undefine vertices[v];
    vertices[v].parent := v;
    vertices[v].lost := false;
    vertices[v].touched := false;
    vertices[v].reached := false;
    vertices[v].losses := 0;
    switch s
    case S_RING: vertices[v].defect := ((defects >> v) & 1) = 1;
    case S_DR3:  vertices[v].defect := v != 2;
    else         vertices[v].defect := v = 0 | v = 2;
    endswitch;
  endfor;

  -- initial clusters of the collision scenarios
  if s = S_DR3 then
    vertices[2].parent := 0;
  elsif s = S_DR5 then
    vertices[1].parent := 0;
    vertices[3].parent := 2;
  endif;

  for v : Vertex do
    if vertices[v].parent = v then
      vertices[v].size := 0;
      vertices[v].parity := false;
      vertices[v].neutral := false;
      vertices[v].low := VERTS;
      for u : Vertex do
        if vertices[u].parent = v then
          vertices[v].size := vertices[v].size + Weight(u);
          vertices[v].parity := vertices[v].parity != vertices[u].defect;
          vertices[v].low := MinId(vertices[v].low, u);
        endif;
      endfor;
    endif;
  endfor;

  for v : Vertex do
    r := vertices[v].parent;
    vertices[v].tag := r;
    vertices[v].grow := vertices[r].parity & !vertices[r].neutral;
  endfor;
end;

function Grows(v : Vertex) : boolean;
begin
  return vertices[v].grow;
end;

function Eligible(e : Edge) : boolean;
begin
  if !EdgeUsed(e) | edge[e] != E_OPEN then return false; endif;
  if first then return true; endif;
  if EdgeToBoundary(e) then return Grows(EdgeFrom(e)); endif;
  return Grows(EdgeFrom(e)) | Grows(EdgeTo(e));
end;

function RingSetAllowed(s : RingSet) : boolean;
var
  n : 0..RING_EDGES;
begin
  if s = 0 then return first; endif;
  n := 0;
  for e : 0..RING_EDGES-1 do
    if Bit(s, e) then
      if !Eligible(e) then return false; endif;
      n := n + 1;
    endif;
  endfor;
  return n <= MAX_NEW;
end;

function AnyEligible() : boolean;
begin
  return exists e : Edge do Eligible(e) endexists;
end;

-- ---------------------------------------------------------------------------
-- Start states
-- ---------------------------------------------------------------------------
ruleset d : DefectSet do
  startstate "ring window"
    if RING_WINDOWS then
      Load(S_RING, d);
    else
      Load(S_DR3, 0);
    endif;
  endstartstate;
endruleset;

startstate "DR-3 sizes 3, 4 and 2"
  Load(S_DR3, 0);
endstartstate;

startstate "DR-5 finds both ways"
  Load(S_DR5, 0);
endstartstate;

-- ---------------------------------------------------------------------------
-- Controller rules
-- ---------------------------------------------------------------------------
ruleset s : RingSet do
  rule "grow fills ring edges"
    phase = P_GROW & scenario = S_RING & RingSetAllowed(s)
  ==>
  begin
    for e : 0..RING_EDGES-1 do
      if Bit(s, e) then
        if EdgeToBoundary(e) then
          edge[e] := E_BOUNDARY;
          vertices[EdgeFrom(e)].reached := true;
        else
          edge[e] := E_NEW;
        endif;
      endif;
    endfor;
    if s = 0 then
      first := false;
    else
      Issue(P_FIND);
    endif;
  endrule;
endruleset;

ruleset d : DefectSet do
  rule "ring window ends"
    phase = P_GROW & scenario = S_RING & !first & !AnyEligible()
  ==>
  begin
    Load(S_RING, d);
  endrule;
endruleset;

rule "collision step fills its edges"
  phase = P_GROW & scenario != S_RING & first
==>
begin
  for e : Edge do
    if EdgeUsed(e) then
      edge[e] := E_NEW;
    endif;
  endfor;
  Issue(P_FIND);
endrule;

rule "collision scenario restarts"
  phase = P_GROW & scenario != S_RING & !first
==>
begin
  Load(scenario, 0);
endrule;

rule "barrier passes"
  phase != P_GROW & Quiet()
==>
begin
  switch phase
  case P_FIND:
    round := 1;
    Issue(P_UNION);
  case P_UNION:
    if exists e : Edge do edge[e] = E_REFUSED endexists then
      for e : Edge do
        if edge[e] = E_REFUSED then
          if RETRY_OLD_ROOTS then
            edge[e] := E_RETRY;
          else
            edge[e] := E_PENDING;
          endif;
        endif;
      endfor;
      if round < MAX_ROUNDS then
        round := round + 1;
      endif;
      Issue(P_UNION);
    else
      undefine round;
      undefine old_loser;
      undefine old_winner;
      Issue(P_ADD);
    endif;
  case P_ADD:
    Issue(P_REFRESH);
  case P_REFRESH:
    phase := P_GROW;
    first := false;
    for v : Vertex do
      vertices[v].losses := 0;
    endfor;
  else
  endswitch;
endrule;

-- ---------------------------------------------------------------------------
-- Tile rules
-- ---------------------------------------------------------------------------
ruleset t : Tile do

  -- Local hops are taken together. Between two remote hops the walk reads
  -- only pointers that no other unit of the tile writes, apart from a link
  -- on the root that ends it.
  rule "walker follows local pointers"
    tile[t].engine = ENG_WALK & Owner(tile[t].cur) = t
  ==>
  var
    u : Vertex;
    n : 0..VERTS;
  begin
    u := tile[t].cur;
    n := 0;
    while Owner(u) = t & vertices[u].parent != u & n < VERTS do
      tile[t].visited[u] := true;
      u := vertices[u].parent;
      n := n + 1;
    endwhile;
    if Owner(u) = t & vertices[u].parent = u then
      EndWalk(t, u, vertices[u].size, vertices[u].parity, vertices[u].neutral);
    else
      tile[t].cur := u;
    endif;
  endrule;

  rule "walker sends RD"
    tile[t].engine = ENG_WALK & Owner(tile[t].cur) != t
    & out_credit[t][ClassOf(M_RD)] > 0
  ==>
  var
    m : Msg;
  begin
    undefine m;
    m.kind := M_RD;
    m.src := t;
    m.dst := Owner(tile[t].cur);
    m.v := tile[t].cur;
    Send(t, m);
    tile[t].engine := ENG_WAIT_PTR;
  endrule;

  rule "engine links a local loser"
    tile[t].engine = ENG_LINK & Owner(tile[t].loser) = t
    & (NO_LINK_NOTICE | NOTICE_NO_CREDIT | notice_credit[t] > 0)
  ==>
  var
    granted : boolean;
  begin
    Link(tile[t].loser, tile[t].winner, granted);
    if granted then
      edge[tile[t].edge] := E_FULL;
    else
      Refused(t);
    endif;
    StartNext(t);
  endrule;

  rule "engine sends LINK"
    tile[t].engine = ENG_LINK & Owner(tile[t].loser) != t
    & out_credit[t][ClassOf(M_LINK)] > 0
  ==>
  var
    m : Msg;
  begin
    undefine m;
    m.kind := M_LINK;
    m.src := t;
    m.dst := Owner(tile[t].loser);
    m.v := tile[t].loser;
    m.w := tile[t].winner;
    Send(t, m);
    tile[t].engine := ENG_WAIT_LACK;
  endrule;

  rule "engine adds to a local root"
    tile[t].engine = ENG_ADD & Owner(tile[t].target) = t
    & (NO_ADD_NOTICE | notice_credit[t] > 0)
  ==>
  var
    v : Vertex;
  begin
    if tile[t].job = J_ADD_LOSER then
      v := tile[t].vert;
      ApplyAdd(tile[t].target, vertices[v].size, vertices[v].parity, vertices[v].neutral, vertices[v].low);
    else
      ApplyAdd(tile[t].target, 0, false, true, VERTS);
    endif;
    if !NO_ADD_NOTICE then
      SendNotice(t, tile[t].target);
    endif;
    FinishAdd(t);
  endrule;

  rule "engine sends ADD"
    tile[t].engine = ENG_ADD & Owner(tile[t].target) != t
    & out_credit[t][ClassOf(M_ADD)] > 0 & (NO_ADD_NOTICE | notice_credit[t] > 0)
  ==>
  var
    m : Msg;
    v : Vertex;
  begin
    undefine m;
    m.kind := M_ADD;
    m.src := t;
    m.dst := Owner(tile[t].target);
    m.v := tile[t].target;
    if tile[t].job = J_ADD_LOSER then
      v := tile[t].vert;
      m.size := vertices[v].size;
      m.parity := vertices[v].parity;
      m.neutral := vertices[v].neutral;
      m.low := vertices[v].low;
    else
      m.size := 0;
      m.parity := false;
      m.neutral := true;
      m.low := VERTS;
    endif;
    Send(t, m);
    if !NO_ADD_NOTICE then
      SendNotice(t, tile[t].target);
    endif;
    FinishAdd(t);
  endrule;

  -- A message that the tile's state does not expect is an error. A request
  -- that needs an answer waits at the head of its buffer until a credit for
  -- the answer (and for a link notice) is held.
  ruleset c : Class do
    rule "tile takes a message"
      tile_in[t][c].fill > 0 &
      (tile_in[t][c].slot[0].kind = M_PTR | tile_in[t][c].slot[0].kind = M_LACK
       | tile_in[t][c].slot[0].kind = M_ADD
       | (tile_in[t][c].slot[0].kind = M_RD & out_credit[t][ClassOf(M_PTR)] > 0
          & (!FORWARD_READS | out_credit[t][ClassOf(M_RD)] > 0))
       | (tile_in[t][c].slot[0].kind = M_LINK
          & (ANSWER_NO_CREDIT | out_credit[t][ClassOf(M_LACK)] > 0)
          & (NO_LINK_NOTICE | NOTICE_NO_CREDIT | notice_credit[t] > 0)))
    ==>
    var
      m       : Msg;
      a       : Msg;
      granted : boolean;
    begin
      m := tile_in[t][c].slot[0];
      Pop(tile_in[t][c]);
      in_credit[t][c] := in_credit[t][c] + 1;

      switch m.kind
      case M_RD:
        if Owner(m.v) != t then
          error "RD reached a tile that does not hold the vertex";
        endif;
        if FORWARD_READS & vertices[m.v].parent != m.v
           & Owner(vertices[m.v].parent) != t then
          a := m;
          a.v := vertices[m.v].parent;
          a.dst := Owner(a.v);
          Send(t, a);
        else
          undefine a;
          a.kind := M_PTR;
          a.src := t;
          a.dst := m.src;
          a.v := m.v;
          a.w := vertices[m.v].parent;
          a.flag := vertices[m.v].parent = m.v;
          if a.flag then
            a.size := vertices[m.v].size;
            a.parity := vertices[m.v].parity;
            a.neutral := vertices[m.v].neutral;
            a.low := vertices[m.v].low;
          endif;
          Send(t, a);
        endif;

      case M_LINK:
        if phase != P_UNION then
          error "LINK outside a union round";
        endif;
        if Owner(m.v) != t then
          error "LINK reached a tile that does not hold the loser";
        endif;
        Link(m.v, m.w, granted);
        if granted | !NO_REFUSAL_ANSWER then
          undefine a;
          a.kind := M_LACK;
          a.src := t;
          a.dst := m.src;
          a.flag := granted;
          Send(t, a);
        endif;

      case M_PTR:
        if tile[t].engine != ENG_WAIT_PTR then
          error "PTR without a read outstanding";
        endif;
        if m.v != tile[t].cur then
          error "PTR names another vertex than the read";
        endif;
        if m.flag then
          EndWalk(t, m.v, m.size, m.parity, m.neutral);
        else
          tile[t].cur := m.w;
          tile[t].engine := ENG_WALK;
        endif;

      case M_LACK:
        if tile[t].engine != ENG_WAIT_LACK then
          error "LACK without a link outstanding";
        endif;
        if m.flag then
          edge[tile[t].edge] := E_FULL;
        else
          Refused(t);
        endif;
        StartNext(t);

      case M_ADD:
        if phase != P_ADD then
          error "ADD outside the add phase";
        endif;
        if Owner(m.v) != t then
          error "ADD reached a tile that does not hold the root";
        endif;
        ApplyAdd(m.v, m.size, m.parity, m.neutral, m.low);
      endswitch;
    endrule;
  endruleset;

endruleset;

-- ---------------------------------------------------------------------------
-- Crossbar rules
-- ---------------------------------------------------------------------------
ruleset s : Tile; c : Class do
  rule "crossbar forwards a message"
    crossbar_in[s][c].fill > 0 & in_credit[crossbar_in[s][c].slot[0].dst][c] > 0
  ==>
  var
    m : Msg;
  begin
    m := crossbar_in[s][c].slot[0];
    Pop(crossbar_in[s][c]);
    out_credit[s][c] := out_credit[s][c] + 1;
    in_credit[m.dst][c] := in_credit[m.dst][c] - 1;
    Push(tile_in[m.dst][c], m);
  endrule;
endruleset;

-- Tiles take a notice in the cycle it arrives (the notice input has no
-- credit), so the broadcast reaches every tile at once.
ruleset s : Tile do
  rule "crossbar broadcasts a notice"
    notice[s].fill > 0
  ==>
  var
    r : Vertex;
  begin
    r := notice[s].slot[0];
    for i : NoticeSlot do
      if i + 1 < notice[s].fill then
        notice[s].slot[i] := notice[s].slot[i + 1];
      endif;
    endfor;
    notice[s].fill := notice[s].fill - 1;
    undefine notice[s].slot[notice[s].fill];
    notice_credit[s] := notice_credit[s] + 1;

    if phase != P_UNION & phase != P_ADD then
      error "notice outside union and add";
    endif;
    for v : Vertex do
      if vertices[v].tag = r then
        vertices[v].touched := true;
      endif;
    endfor;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------
invariant "parent pointers form no cycle"
  forall v : Vertex do ReachesRoot(v) endforall;

invariant "a root loses at most one link in a step"
  forall v : Vertex do vertices[v].losses <= 1 endforall;

invariant "root data is the sum over its cluster after add"
  (phase != P_REFRESH & phase != P_GROW) |
  forall v : Vertex do vertices[v].parent != v | DataConserved(v) endforall;

invariant "no message or notice outlives a step"
  phase != P_GROW | Drained();

invariant "refresh leaves every tag on the current root"
  phase != P_GROW |
  forall v : Vertex do vertices[v].tag = RootOf(v) & !vertices[v].touched endforall;

invariant "refresh sets every grow flag from its cluster"
  phase != P_GROW |
  forall v : Vertex do
    vertices[v].grow = (vertices[RootOf(v)].parity & !vertices[RootOf(v)].neutral)
  endforall;

liveness "every step ends"
  phase = P_GROW;

-- ---------------------------------------------------------------------------
-- Collisions that the run must reach
-- ---------------------------------------------------------------------------
function HeadIs(t : Tile; c : Class; k : Kind) : boolean;
begin
  return tile_in[t][c].fill > 0 & tile_in[t][c].slot[0].kind = k;
end;

cover "a link is refused"
  !COVERS | exists e : Edge do edge[e] = E_REFUSED endexists;

cover "a second union round runs"
  !COVERS | phase = P_UNION & round = 2;

cover "a PTR reports a root that has since lost a link"
  !COVERS | exists t : Tile do exists c : Class do
    HeadIs(t, c, M_PTR) & tile_in[t][c].slot[0].flag
    & vertices[tile_in[t][c].slot[0].v].parent != tile_in[t][c].slot[0].v
  endexists endexists;

cover "a LINK names a winner that is no longer a root"
  !COVERS | exists t : Tile do exists c : Class do
    HeadIs(t, c, M_LINK) & vertices[tile_in[t][c].slot[0].w].parent != tile_in[t][c].slot[0].w
  endexists endexists;

cover "a LINK arrives for a loser that is no longer a root"
  !COVERS | exists t : Tile do exists c : Class do
    HeadIs(t, c, M_LINK) & vertices[tile_in[t][c].slot[0].v].parent != tile_in[t][c].slot[0].v
  endexists endexists;

cover "an ADD crosses the crossbar"
  !COVERS | exists t : Tile do exists c : Class do HeadIs(t, c, M_ADD) endexists endexists;

cover "a boundary add and a lost root meet in one add phase"
  !COVERS | phase = P_ADD & (exists e : Edge do edge[e] = E_BOUNDARY endexists)
  & (exists v : Vertex do vertices[v].lost endexists);

cover "refresh reads a remote tag"
  !COVERS | exists t : Tile do
    tile[t].engine = ENG_WAIT_PTR & tile[t].job = J_REFRESH
  endexists;

cover "every tile holds a request in its input buffer"
  !COVERS | forall t : Tile do tile_in[t][0].fill > 0 endforall;

cover "both DR-5 tiles wait for a PTR at once"
  !COVERS | scenario = S_DR5 & tile[0].engine = ENG_WAIT_PTR & tile[1].engine = ENG_WAIT_PTR;

cover "DR-3 ends its step as one cluster"
  !COVERS | scenario = S_DR3 & phase = P_GROW & !first
  & forall v : Vertex do RootOf(v) = RootOf(0) endforall;
