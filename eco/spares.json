{
 "generated_by": "eco/spare_sites.py",
 "cluster": [
  {
   "kind": "nand2",
   "cell": "NAND2x1_ASAP7_75t_R",
   "count": 2
  },
  {
   "kind": "nor2",
   "cell": "NOR2x1_ASAP7_75t_R",
   "count": 2
  },
  {
   "kind": "inv",
   "cell": "INVx1_ASAP7_75t_R",
   "count": 2
  },
  {
   "kind": "aoi21",
   "cell": "AOI21x1_ASAP7_75t_R",
   "count": 1
  },
  {
   "kind": "oai21",
   "cell": "OAI21x1_ASAP7_75t_R",
   "count": 1
  },
  {
   "kind": "aoi22",
   "cell": "AOI22x1_ASAP7_75t_R",
   "count": 1
  },
  {
   "kind": "oai22",
   "cell": "OAI22x1_ASAP7_75t_R",
   "count": 1
  },
  {
   "kind": "xor2",
   "cell": "XOR2x1_ASAP7_75t_R",
   "count": 1
  },
  {
   "kind": "ao22",
   "cell": "AO22x1_ASAP7_75t_R",
   "count": 1
  },
  {
   "kind": "buf",
   "cell": "BUFx2_ASAP7_75t_R",
   "count": 2
  },
  {
   "kind": "delay",
   "cell": "HB1xp67_ASAP7_75t_R",
   "count": 2
  },
  {
   "kind": "flop",
   "cell": "SDFHx1_ASAP7_75t_R",
   "count": 2
  },
  {
   "kind": "tielo",
   "cell": "TIELOx1_ASAP7_75t_R",
   "count": 1
  },
  {
   "kind": "tiehi",
   "cell": "TIEHIx1_ASAP7_75t_R",
   "count": 1
  }
 ],
 "max_distance_um": 47.0,
 "site_reach_um": 42.0,
 "levels": {
  "fie_tile": {
   "sites": [
    [
     8.13,
     12.22
    ],
    [
     24.38,
     12.22
    ],
    [
     40.64,
     12.22
    ],
    [
     56.89,
     12.22
    ],
    [
     8.13,
     36.65
    ],
    [
     24.38,
     36.65
    ],
    [
     40.64,
     36.65
    ],
    [
     56.89,
     36.65
    ]
   ]
  },
  "mocoa_fie": {
   "sites": [
    [
     2.5,
     247.5
    ],
    [
     12.5,
     67.5
    ],
    [
     27.5,
     2.5
    ],
    [
     47.5,
     127.5
    ],
    [
     62.5,
     247.5
    ],
    [
     72.5,
     62.5
    ],
    [
     72.5,
     82.5
    ],
    [
     72.5,
     182.5
    ],
    [
     92.5,
     67.5
    ],
    [
     102.5,
     7.5
    ],
    [
     107.5,
     7.5
    ],
    [
     112.5,
     127.5
    ],
    [
     147.5,
     187.5
    ],
    [
     167.5,
     57.5
    ],
    [
     182.5,
     7.5
    ],
    [
     187.5,
     117.5
    ],
    [
     192.5,
     67.5
    ],
    [
     192.5,
     117.5
    ],
    [
     207.5,
     47.5
    ],
    [
     217.5,
     247.5
    ],
    [
     227.5,
     172.5
    ],
    [
     252.5,
     7.5
    ],
    [
     257.5,
     207.5
    ],
    [
     262.5,
     127.5
    ],
    [
     267.5,
     67.5
    ],
    [
     302.5,
     122.5
    ],
    [
     322.5,
     2.5
    ],
    [
     332.5,
     67.5
    ],
    [
     377.5,
     7.5
    ],
    [
     382.5,
     77.5
    ],
    [
     387.5,
     77.5
    ],
    [
     412.5,
     7.5
    ],
    [
     457.5,
     67.5
    ]
   ]
  }
 }
}
