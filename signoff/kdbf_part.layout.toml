[files]
synth = "build/kdbf_part/1_synth.v"
def = "build/kdbf_part/6_final.def"
gds = "build/kdbf_part/6_final.gds"

# the top's TopMetal2 straps cross the TopMetal1 supply pins every 80 um, VDD and VSS 40 um
# apart, and feed the partition only there
[power]
sources.VDD = [
  ["TopMetal1", 59.58, 20], ["TopMetal1", 59.58, 100], ["TopMetal1", 59.58, 180], ["TopMetal1", 59.58, 260], ["TopMetal1", 59.58, 340], ["TopMetal1", 59.58, 420], ["TopMetal1", 59.58, 500], ["TopMetal1", 59.58, 580], ["TopMetal1", 59.58, 660], ["TopMetal1", 59.58, 740], ["TopMetal1", 59.58, 820], ["TopMetal1", 59.58, 900], ["TopMetal1", 59.58, 980], ["TopMetal1", 59.58, 1060],
  ["TopMetal1", 135.18, 20], ["TopMetal1", 135.18, 100], ["TopMetal1", 135.18, 180], ["TopMetal1", 135.18, 260], ["TopMetal1", 135.18, 340], ["TopMetal1", 135.18, 420], ["TopMetal1", 135.18, 500], ["TopMetal1", 135.18, 580], ["TopMetal1", 135.18, 660], ["TopMetal1", 135.18, 740], ["TopMetal1", 135.18, 820], ["TopMetal1", 135.18, 900], ["TopMetal1", 135.18, 980], ["TopMetal1", 135.18, 1060],
  ["TopMetal1", 210.78, 20], ["TopMetal1", 210.78, 100], ["TopMetal1", 210.78, 180], ["TopMetal1", 210.78, 260], ["TopMetal1", 210.78, 340], ["TopMetal1", 210.78, 420], ["TopMetal1", 210.78, 500], ["TopMetal1", 210.78, 580], ["TopMetal1", 210.78, 660], ["TopMetal1", 210.78, 740], ["TopMetal1", 210.78, 820], ["TopMetal1", 210.78, 900], ["TopMetal1", 210.78, 980], ["TopMetal1", 210.78, 1060],
  ["TopMetal1", 286.38, 20], ["TopMetal1", 286.38, 100], ["TopMetal1", 286.38, 180], ["TopMetal1", 286.38, 260], ["TopMetal1", 286.38, 340], ["TopMetal1", 286.38, 420], ["TopMetal1", 286.38, 500], ["TopMetal1", 286.38, 580], ["TopMetal1", 286.38, 660], ["TopMetal1", 286.38, 740], ["TopMetal1", 286.38, 820], ["TopMetal1", 286.38, 900], ["TopMetal1", 286.38, 980], ["TopMetal1", 286.38, 1060],
  ["TopMetal1", 361.98, 20], ["TopMetal1", 361.98, 100], ["TopMetal1", 361.98, 180], ["TopMetal1", 361.98, 260], ["TopMetal1", 361.98, 340], ["TopMetal1", 361.98, 420], ["TopMetal1", 361.98, 500], ["TopMetal1", 361.98, 580], ["TopMetal1", 361.98, 660], ["TopMetal1", 361.98, 740], ["TopMetal1", 361.98, 820], ["TopMetal1", 361.98, 900], ["TopMetal1", 361.98, 980], ["TopMetal1", 361.98, 1060],
  ["TopMetal1", 437.58, 20], ["TopMetal1", 437.58, 100], ["TopMetal1", 437.58, 180], ["TopMetal1", 437.58, 260], ["TopMetal1", 437.58, 340], ["TopMetal1", 437.58, 420], ["TopMetal1", 437.58, 500], ["TopMetal1", 437.58, 580], ["TopMetal1", 437.58, 660], ["TopMetal1", 437.58, 740], ["TopMetal1", 437.58, 820], ["TopMetal1", 437.58, 900], ["TopMetal1", 437.58, 980], ["TopMetal1", 437.58, 1060],
  ["TopMetal1", 513.18, 20], ["TopMetal1", 513.18, 100], ["TopMetal1", 513.18, 180], ["TopMetal1", 513.18, 260], ["TopMetal1", 513.18, 340], ["TopMetal1", 513.18, 420], ["TopMetal1", 513.18, 500], ["TopMetal1", 513.18, 580], ["TopMetal1", 513.18, 660], ["TopMetal1", 513.18, 740], ["TopMetal1", 513.18, 820], ["TopMetal1", 513.18, 900], ["TopMetal1", 513.18, 980], ["TopMetal1", 513.18, 1060],
  ["TopMetal1", 588.78, 20], ["TopMetal1", 588.78, 100], ["TopMetal1", 588.78, 180], ["TopMetal1", 588.78, 260], ["TopMetal1", 588.78, 340], ["TopMetal1", 588.78, 420], ["TopMetal1", 588.78, 500], ["TopMetal1", 588.78, 580], ["TopMetal1", 588.78, 660], ["TopMetal1", 588.78, 740], ["TopMetal1", 588.78, 820], ["TopMetal1", 588.78, 900], ["TopMetal1", 588.78, 980], ["TopMetal1", 588.78, 1060],
  ["TopMetal1", 664.38, 20], ["TopMetal1", 664.38, 100], ["TopMetal1", 664.38, 180], ["TopMetal1", 664.38, 260], ["TopMetal1", 664.38, 340], ["TopMetal1", 664.38, 420], ["TopMetal1", 664.38, 500], ["TopMetal1", 664.38, 580], ["TopMetal1", 664.38, 660], ["TopMetal1", 664.38, 740], ["TopMetal1", 664.38, 820], ["TopMetal1", 664.38, 900], ["TopMetal1", 664.38, 980], ["TopMetal1", 664.38, 1060],
  ["TopMetal1", 739.98, 20], ["TopMetal1", 739.98, 100], ["TopMetal1", 739.98, 180], ["TopMetal1", 739.98, 260], ["TopMetal1", 739.98, 340], ["TopMetal1", 739.98, 420], ["TopMetal1", 739.98, 500], ["TopMetal1", 739.98, 580], ["TopMetal1", 739.98, 660], ["TopMetal1", 739.98, 740], ["TopMetal1", 739.98, 820], ["TopMetal1", 739.98, 900], ["TopMetal1", 739.98, 980], ["TopMetal1", 739.98, 1060],
  ["TopMetal1", 815.58, 20], ["TopMetal1", 815.58, 100], ["TopMetal1", 815.58, 180], ["TopMetal1", 815.58, 260], ["TopMetal1", 815.58, 340], ["TopMetal1", 815.58, 420], ["TopMetal1", 815.58, 500], ["TopMetal1", 815.58, 580], ["TopMetal1", 815.58, 660], ["TopMetal1", 815.58, 740], ["TopMetal1", 815.58, 820], ["TopMetal1", 815.58, 900], ["TopMetal1", 815.58, 980], ["TopMetal1", 815.58, 1060],
  ["TopMetal1", 891.18, 20], ["TopMetal1", 891.18, 100], ["TopMetal1", 891.18, 180], ["TopMetal1", 891.18, 260], ["TopMetal1", 891.18, 340], ["TopMetal1", 891.18, 420], ["TopMetal1", 891.18, 500], ["TopMetal1", 891.18, 580], ["TopMetal1", 891.18, 660], ["TopMetal1", 891.18, 740], ["TopMetal1", 891.18, 820], ["TopMetal1", 891.18, 900], ["TopMetal1", 891.18, 980], ["TopMetal1", 891.18, 1060],
  ["TopMetal1", 966.78, 20], ["TopMetal1", 966.78, 100], ["TopMetal1", 966.78, 180], ["TopMetal1", 966.78, 260], ["TopMetal1", 966.78, 340], ["TopMetal1", 966.78, 420], ["TopMetal1", 966.78, 500], ["TopMetal1", 966.78, 580], ["TopMetal1", 966.78, 660], ["TopMetal1", 966.78, 740], ["TopMetal1", 966.78, 820], ["TopMetal1", 966.78, 900], ["TopMetal1", 966.78, 980], ["TopMetal1", 966.78, 1060],
  ["TopMetal1", 1042.38, 20], ["TopMetal1", 1042.38, 100], ["TopMetal1", 1042.38, 180], ["TopMetal1", 1042.38, 260], ["TopMetal1", 1042.38, 340], ["TopMetal1", 1042.38, 420], ["TopMetal1", 1042.38, 500], ["TopMetal1", 1042.38, 580], ["TopMetal1", 1042.38, 660], ["TopMetal1", 1042.38, 740], ["TopMetal1", 1042.38, 820], ["TopMetal1", 1042.38, 900], ["TopMetal1", 1042.38, 980], ["TopMetal1", 1042.38, 1060],
  ["TopMetal1", 1117.98, 20], ["TopMetal1", 1117.98, 100], ["TopMetal1", 1117.98, 180], ["TopMetal1", 1117.98, 260], ["TopMetal1", 1117.98, 340], ["TopMetal1", 1117.98, 420], ["TopMetal1", 1117.98, 500], ["TopMetal1", 1117.98, 580], ["TopMetal1", 1117.98, 660], ["TopMetal1", 1117.98, 740], ["TopMetal1", 1117.98, 820], ["TopMetal1", 1117.98, 900], ["TopMetal1", 1117.98, 980], ["TopMetal1", 1117.98, 1060],
  ["TopMetal1", 1193.58, 20], ["TopMetal1", 1193.58, 100], ["TopMetal1", 1193.58, 180], ["TopMetal1", 1193.58, 260], ["TopMetal1", 1193.58, 340], ["TopMetal1", 1193.58, 420], ["TopMetal1", 1193.58, 500], ["TopMetal1", 1193.58, 580], ["TopMetal1", 1193.58, 660], ["TopMetal1", 1193.58, 740], ["TopMetal1", 1193.58, 820], ["TopMetal1", 1193.58, 900], ["TopMetal1", 1193.58, 980], ["TopMetal1", 1193.58, 1060],
]
sources.VSS = [
  ["TopMetal1", 21.78, 60], ["TopMetal1", 21.78, 140], ["TopMetal1", 21.78, 220], ["TopMetal1", 21.78, 300], ["TopMetal1", 21.78, 380], ["TopMetal1", 21.78, 460], ["TopMetal1", 21.78, 540], ["TopMetal1", 21.78, 620], ["TopMetal1", 21.78, 700], ["TopMetal1", 21.78, 780], ["TopMetal1", 21.78, 860], ["TopMetal1", 21.78, 940], ["TopMetal1", 21.78, 1020],
  ["TopMetal1", 97.38, 60], ["TopMetal1", 97.38, 140], ["TopMetal1", 97.38, 220], ["TopMetal1", 97.38, 300], ["TopMetal1", 97.38, 380], ["TopMetal1", 97.38, 460], ["TopMetal1", 97.38, 540], ["TopMetal1", 97.38, 620], ["TopMetal1", 97.38, 700], ["TopMetal1", 97.38, 780], ["TopMetal1", 97.38, 860], ["TopMetal1", 97.38, 940], ["TopMetal1", 97.38, 1020],
  ["TopMetal1", 172.98, 60], ["TopMetal1", 172.98, 140], ["TopMetal1", 172.98, 220], ["TopMetal1", 172.98, 300], ["TopMetal1", 172.98, 380], ["TopMetal1", 172.98, 460], ["TopMetal1", 172.98, 540], ["TopMetal1", 172.98, 620], ["TopMetal1", 172.98, 700], ["TopMetal1", 172.98, 780], ["TopMetal1", 172.98, 860], ["TopMetal1", 172.98, 940], ["TopMetal1", 172.98, 1020],
  ["TopMetal1", 248.58, 60], ["TopMetal1", 248.58, 140], ["TopMetal1", 248.58, 220], ["TopMetal1", 248.58, 300], ["TopMetal1", 248.58, 380], ["TopMetal1", 248.58, 460], ["TopMetal1", 248.58, 540], ["TopMetal1", 248.58, 620], ["TopMetal1", 248.58, 700], ["TopMetal1", 248.58, 780], ["TopMetal1", 248.58, 860], ["TopMetal1", 248.58, 940], ["TopMetal1", 248.58, 1020],
  ["TopMetal1", 324.18, 60], ["TopMetal1", 324.18, 140], ["TopMetal1", 324.18, 220], ["TopMetal1", 324.18, 300], ["TopMetal1", 324.18, 380], ["TopMetal1", 324.18, 460], ["TopMetal1", 324.18, 540], ["TopMetal1", 324.18, 620], ["TopMetal1", 324.18, 700], ["TopMetal1", 324.18, 780], ["TopMetal1", 324.18, 860], ["TopMetal1", 324.18, 940], ["TopMetal1", 324.18, 1020],
  ["TopMetal1", 399.78, 60], ["TopMetal1", 399.78, 140], ["TopMetal1", 399.78, 220], ["TopMetal1", 399.78, 300], ["TopMetal1", 399.78, 380], ["TopMetal1", 399.78, 460], ["TopMetal1", 399.78, 540], ["TopMetal1", 399.78, 620], ["TopMetal1", 399.78, 700], ["TopMetal1", 399.78, 780], ["TopMetal1", 399.78, 860], ["TopMetal1", 399.78, 940], ["TopMetal1", 399.78, 1020],
  ["TopMetal1", 475.38, 60], ["TopMetal1", 475.38, 140], ["TopMetal1", 475.38, 220], ["TopMetal1", 475.38, 300], ["TopMetal1", 475.38, 380], ["TopMetal1", 475.38, 460], ["TopMetal1", 475.38, 540], ["TopMetal1", 475.38, 620], ["TopMetal1", 475.38, 700], ["TopMetal1", 475.38, 780], ["TopMetal1", 475.38, 860], ["TopMetal1", 475.38, 940], ["TopMetal1", 475.38, 1020],
  ["TopMetal1", 550.98, 60], ["TopMetal1", 550.98, 140], ["TopMetal1", 550.98, 220], ["TopMetal1", 550.98, 300], ["TopMetal1", 550.98, 380], ["TopMetal1", 550.98, 460], ["TopMetal1", 550.98, 540], ["TopMetal1", 550.98, 620], ["TopMetal1", 550.98, 700], ["TopMetal1", 550.98, 780], ["TopMetal1", 550.98, 860], ["TopMetal1", 550.98, 940], ["TopMetal1", 550.98, 1020],
  ["TopMetal1", 626.58, 60], ["TopMetal1", 626.58, 140], ["TopMetal1", 626.58, 220], ["TopMetal1", 626.58, 300], ["TopMetal1", 626.58, 380], ["TopMetal1", 626.58, 460], ["TopMetal1", 626.58, 540], ["TopMetal1", 626.58, 620], ["TopMetal1", 626.58, 700], ["TopMetal1", 626.58, 780], ["TopMetal1", 626.58, 860], ["TopMetal1", 626.58, 940], ["TopMetal1", 626.58, 1020],
  ["TopMetal1", 702.18, 60], ["TopMetal1", 702.18, 140], ["TopMetal1", 702.18, 220], ["TopMetal1", 702.18, 300], ["TopMetal1", 702.18, 380], ["TopMetal1", 702.18, 460], ["TopMetal1", 702.18, 540], ["TopMetal1", 702.18, 620], ["TopMetal1", 702.18, 700], ["TopMetal1", 702.18, 780], ["TopMetal1", 702.18, 860], ["TopMetal1", 702.18, 940], ["TopMetal1", 702.18, 1020],
  ["TopMetal1", 777.78, 60], ["TopMetal1", 777.78, 140], ["TopMetal1", 777.78, 220], ["TopMetal1", 777.78, 300], ["TopMetal1", 777.78, 380], ["TopMetal1", 777.78, 460], ["TopMetal1", 777.78, 540], ["TopMetal1", 777.78, 620], ["TopMetal1", 777.78, 700], ["TopMetal1", 777.78, 780], ["TopMetal1", 777.78, 860], ["TopMetal1", 777.78, 940], ["TopMetal1", 777.78, 1020],
  ["TopMetal1", 853.38, 60], ["TopMetal1", 853.38, 140], ["TopMetal1", 853.38, 220], ["TopMetal1", 853.38, 300], ["TopMetal1", 853.38, 380], ["TopMetal1", 853.38, 460], ["TopMetal1", 853.38, 540], ["TopMetal1", 853.38, 620], ["TopMetal1", 853.38, 700], ["TopMetal1", 853.38, 780], ["TopMetal1", 853.38, 860], ["TopMetal1", 853.38, 940], ["TopMetal1", 853.38, 1020],
  ["TopMetal1", 928.98, 60], ["TopMetal1", 928.98, 140], ["TopMetal1", 928.98, 220], ["TopMetal1", 928.98, 300], ["TopMetal1", 928.98, 380], ["TopMetal1", 928.98, 460], ["TopMetal1", 928.98, 540], ["TopMetal1", 928.98, 620], ["TopMetal1", 928.98, 700], ["TopMetal1", 928.98, 780], ["TopMetal1", 928.98, 860], ["TopMetal1", 928.98, 940], ["TopMetal1", 928.98, 1020],
  ["TopMetal1", 1004.58, 60], ["TopMetal1", 1004.58, 140], ["TopMetal1", 1004.58, 220], ["TopMetal1", 1004.58, 300], ["TopMetal1", 1004.58, 380], ["TopMetal1", 1004.58, 460], ["TopMetal1", 1004.58, 540], ["TopMetal1", 1004.58, 620], ["TopMetal1", 1004.58, 700], ["TopMetal1", 1004.58, 780], ["TopMetal1", 1004.58, 860], ["TopMetal1", 1004.58, 940], ["TopMetal1", 1004.58, 1020],
  ["TopMetal1", 1080.18, 60], ["TopMetal1", 1080.18, 140], ["TopMetal1", 1080.18, 220], ["TopMetal1", 1080.18, 300], ["TopMetal1", 1080.18, 380], ["TopMetal1", 1080.18, 460], ["TopMetal1", 1080.18, 540], ["TopMetal1", 1080.18, 620], ["TopMetal1", 1080.18, 700], ["TopMetal1", 1080.18, 780], ["TopMetal1", 1080.18, 860], ["TopMetal1", 1080.18, 940], ["TopMetal1", 1080.18, 1020],
  ["TopMetal1", 1155.78, 60], ["TopMetal1", 1155.78, 140], ["TopMetal1", 1155.78, 220], ["TopMetal1", 1155.78, 300], ["TopMetal1", 1155.78, 380], ["TopMetal1", 1155.78, 460], ["TopMetal1", 1155.78, 540], ["TopMetal1", 1155.78, 620], ["TopMetal1", 1155.78, 700], ["TopMetal1", 1155.78, 780], ["TopMetal1", 1155.78, 860], ["TopMetal1", 1155.78, 940], ["TopMetal1", 1155.78, 1020],
  ["TopMetal1", 1231.38, 60], ["TopMetal1", 1231.38, 140], ["TopMetal1", 1231.38, 220], ["TopMetal1", 1231.38, 300], ["TopMetal1", 1231.38, 380], ["TopMetal1", 1231.38, 460], ["TopMetal1", 1231.38, 540], ["TopMetal1", 1231.38, 620], ["TopMetal1", 1231.38, 700], ["TopMetal1", 1231.38, 780], ["TopMetal1", 1231.38, 860], ["TopMetal1", 1231.38, 940], ["TopMetal1", 1231.38, 1020],
]
